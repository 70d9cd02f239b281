# Functional ECO 1: the stale ring read fixed on release 1.0's layout
# Outside the build since release 1.2, whose sources carry the fix: these
# targets run at commit 54c8390, where the Makefile includes this file.
#
# The frozen RTL, bench and flow scripts stay as they are. The patches in
# eco/eco1 go onto a copy of the RTL, bench and models in ECO1_SRC, whose
# design.json names the copied files. ECO1_PATCHES=... without rtl gives the
# new bench on the RTL of release 1.0.
ECO1_SRC ?= build/eco1/src
ECO1_PATCHES ?= rtl bench bench_stale_read bench_counterexamples

.PHONY: eco1-src
eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < eco/eco1/$$patch.patch || exit 1; \
	done
	sed -i -E -e 's#"(rtl|tb|model)/#"$(ECO1_SRC)/\1/#' -e 's#"tb"#"$(ECO1_SRC)/tb"#' $(ECO1_SRC)/design.json

# The patched RTL synthesized as release 1.0's was, into the flow variant
# eco1_synth of the run. Sign-off's equivalence check reads it, and the ECO
# copies the changed registers' input logic from it.
ECO1_SYNTH = $(FLOW_WORK)/results/asap7/pdma/eco1_synth
.PHONY: eco1-synth
eco1-synth: eco1-src
	$(ORFS) FLOW_VARIANT=eco1_synth \
	  VERILOG_FILES="$(addprefix $(abspath .)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json))" \
	  synth

# Layout ECO on the routed database of release 1.0 (the flow variant eco of
# RUN, after its closure ECO), into the flow variant eco1. The patch logic
# (eco/eco1/held_request_patch.v) is mapped to kit cells first.
ECO1_FROM = $(FLOW_WORK)/results/asap7/pdma/eco
ECO1_VARIANT ?= eco1
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/pdma/$(ECO1_VARIANT)
ECO1_LOGS = $(FLOW_WORK)/logs/asap7/pdma/$(ECO1_VARIANT)
# Setup that the threshold swaps after the route restore, in ps: release
# 1.0 signed off at +5.0 ps, and the ECO must not end below it.
ECO1_SETUP_MARGIN_PS ?= 8
ECO1_ORFS = $(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) ECO_LIBERTY=$(abspath $(ECO_LIBERTY)) \
	ECO1_PATCH_CELLS=$(abspath $(ECO1_RESULTS))/held_request_patch.tcl ECO_KEEP_CLOCK_WIRES=1 \
	ECO1_SETUP_MARGIN_PS=$(ECO1_SETUP_MARGIN_PS)

.PHONY: eco1-patch eco1-layout eco1-route
eco1-patch:
	mkdir -p $(ECO1_RESULTS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PATCH_NETLIST=$(ECO1_RESULTS)/held_request_patch.v \
	  yosys -q -l $(ECO1_RESULTS)/held_request_patch.log -c eco/eco1/patch_synth.tcl
	python3 eco/eco1/patch_cells.py $(ECO1_RESULTS)/held_request_patch.v $(ECO1_RESULTS)/held_request_patch.tcl

eco1-layout: eco1-patch
	test -f $(ECO1_FROM)/6_final.odb
	cp $(ECO1_FROM)/6_final.odb $(ECO1_RESULTS)/eco1_input.odb
	cp $(ECO1_FROM)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_FROM)/scan_chains.txt $(ECO1_RESULTS)/scan_chains.txt
	rm -f $(ECO1_RESULTS)/eco1_placed.odb $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/eco_before.tcl
	$(MAKE) $(ECO_LIBERTY)/views.done
	$(ECO1_ORFS) run RUN_SCRIPT=eco/eco1/eco1_patch.tcl RUN_LOG_NAME_STEM=6_0_eco1_patch
	$(MAKE) eco1-route

eco1-route:
	rm -f $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO1_ORFS) run RUN_SCRIPT=eco/eco1/eco1_route.tcl RUN_LOG_NAME_STEM=6_0_eco1_route
	test -f $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO1_ORFS) do-6_report do-gds

# Four-state reset check of the patched RTL, as make reset-xcheck checks
# release 1.0's RTL
.PHONY: eco1-reset-xcheck
eco1-reset-xcheck:
	test -f $(ECO1_SRC)/design.json || $(MAKE) eco1-src
	mkdir -p build/xcheck_eco1
	(echo $(ECO1_SRC)/rtl/pdma_pkg.sv; ls $(ECO1_SRC)/rtl/*.sv | grep -v '/pdma_pkg.sv$$'; ls models/*.v) \
	  > build/xcheck_eco1/design_files.txt
	XCHECK_BUILD=$(abspath build/xcheck_eco1) bash tests/reset_xcheck/run.sh build/xcheck_eco1/design_files.txt

# The whole functional ECO, outside CI: release 1.0's database (make signoff
# builds it when it is absent), the patched copy and its synthesis, the
# layout ECO, the views of release 1.1, the sign-off of the ECO's database
# with its figures written to runs/signoff.csv, and the project's own checks
# on it. Every check runs, and the target fails if any of them failed.
.PHONY: eco1
eco1:
	test -f $(ECO1_FROM)/6_final.odb || $(MAKE) signoff || test -f $(ECO1_FROM)/6_final.odb
	$(MAKE) eco1-synth
	$(MAKE) eco1-layout
	$(MAKE) eco1-repair
	$(MAKE) eco1-spacing
	$(MAKE) eco1-hold
	status=0; \
	$(MAKE) -j6 views-eco1 VARIANT=eco1 NUM_CORES=1 || status=1; \
	$(MAKE) views-eco1-update VARIANT=eco1 || status=1; \
	signoff run signoff/pdma_eco1.toml -D run=$(RUN) -j $(SIGNOFF_JOBS) --record --out build/signoff/eco1 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco1-reset-xcheck VARIANT=eco1 || status=1; \
	$(MAKE) scan-shift VARIANT=eco1 || status=1; \
	$(MAKE) report-clock VARIANT=eco1 || status=1; \
	$(MAKE) rate-switch-gate VARIANT=eco1 || status=1; \
	$(MAKE) report-duty VARIANT=eco1 || status=1; \
	exit $$status

# Sizing of the patch with the extraction of the routed ECO database, and a
# second route where it sized something
.PHONY: eco1-repair
eco1-repair:
	rm -f $(ECO1_RESULTS)/eco1_placed.odb
	$(ECO1_ORFS) run RUN_SCRIPT=eco/eco1/eco1_repair.tcl RUN_LOG_NAME_STEM=6_0_eco1_repair
	if [ -f $(ECO1_RESULTS)/eco1_placed.odb ]; then $(MAKE) eco1-route; fi

# Shift hold at the ports by threshold swaps of their buffers, then the
# final report and GDS again
ECO1_HOLD_MARGIN_PS ?= 5
.PHONY: eco1-hold
eco1-hold:
	$(ECO1_ORFS) ECO1_HOLD_MARGIN_PS=$(ECO1_HOLD_MARGIN_PS) run RUN_SCRIPT=eco/eco1/eco1_hold.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco1_hold
	$(ECO1_ORFS) do-6_report do-gds

# Signal nets that reach nearer a kept wide clock wire than the layer's
# spacing table allows, routed again with the bands beside the wide wires
# obstructed; the final report and GDS again when a net was routed. It runs
# before the shift hold stage, which reads the extraction of the final wires
# and changes no wire.
.PHONY: eco1-spacing
eco1-spacing:
	rm -f $(ECO1_RESULTS)/eco_spacing.routed
	$(ECO1_ORFS) run RUN_SCRIPT=flow/scripts/eco_spacing.tcl RUN_LOG_NAME_STEM=6_0_eco1_spacing
	if [ -f $(ECO1_RESULTS)/eco_spacing.routed ]; then $(ECO1_ORFS) do-6_report do-gds; fi
