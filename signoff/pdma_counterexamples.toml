# Counterexamples of the protocol models as runs of the bench, each chained
# after a run of design.json (the bench has twelve runs at most). Each fault
# takes one feature out of the RTL and fails the run of its case.

[[fault]]
name = "cx_no_bind_reads"
patch = "tests/faults/cx_no_bind_reads.patch"
fails = "bench:run/test=workload,then=cx_no_bind_reads"

[[fault]]
name = "cx_block_bypass"
patch = "tests/faults/cx_block_bypass.patch"
fails = "bench:run/test=latency,then=cx_block_bypass,then2=wr_payload_change"

[[fault]]
name = "cx_no_spacing"
patch = "tests/faults/cx_no_spacing.patch"
fails = "bench:run/test=tx_cases,then=cx_no_spacing,then2=tx_read_size_change"

[[fault]]
name = "cx_no_spacing_unchecked"
patch = "tests/faults/cx_no_spacing_unchecked.patch"
fails = "bench:run/test=reset_host,then=cx_no_spacing_unchecked,then2=power_up_enable_set"

[[fault]]
name = "cx_one_engine"
patch = "tests/faults/cx_one_engine.patch"
fails = "bench:run/test=rate_switch,then=cx_one_engine"

[[fault]]
name = "cx_no_read_ahead"
patch = "tests/faults/cx_no_read_ahead.patch"
fails = "bench:run/test=reset_cfg,then=cx_no_read_ahead"

[[fault]]
name = "cx_burst_drop_no_takeover"
patch = "tests/faults/cx_burst_drop_no_takeover.patch"
fails = "bench:run/test=random,seed=1,then=cx_burst_drop_no_takeover"

[[fault]]
name = "cx_no_queue_tags"
patch = "tests/faults/cx_no_queue_tags.patch"
fails = "bench:run/test=random,seed=2,then=cx_no_queue_tags"

# The fault that took the ring read cancel out (tests/faults/cx_no_cancel.patch)
# fails no run since a refill read waits 4 cycles at most: its tag could match
# again only 15 pops later, so the cancel no longer changes what the ports see.
