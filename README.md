# Foamflower-PDMA

Foamflower-PDMA (`pdma`) is the host packet-DMA engine of a 400G server network
adapter. It sits between the PCIe Gen5 x16 controller on its north edge and the
packet buffer on its south edge. Receive packets from 64 queues take buffer
addresses from eight allocation engines and leave as memory writes that end with
a link header naming the queue's next buffer. Transmit doorbells start batched
descriptor reads and packet reads, whose completions go down to the packet
buffer. The block is implemented flat in ASAP7 at 1.0625 GHz (SS, 0.63 V,
100 C) with OpenROAD-flow-scripts, with eight SRAM macros.

![Placed layout of pdma, run base](doc/pictures/pdma_placed.png)

Placed layout (run `base`): a 4:1 strip of 331 x 83 um, the receive side's
ring, table and counter memories in the west, the tag memory and descriptor
store in the east.

## Targets and results

Bench, mutant and reset-check figures come from sign-off and script runs on
the RTL of commit 5aae687, and the flow figures from run `base` on that
commit's RTL and scripts, except where the last column names another run (flow runs are recorded in `runs/`, bench runs are those of
`design.json`).

| target | limit | measured | run |
|---|---|---|---|
| receive throughput, 1,500-byte packets | at least 504 Gb/s | 510.1 Gb/s | bench `+test=workload` |
| transmit throughput, 1,500-byte packets | at least 504 Gb/s | 525.0 Gb/s | bench `+test=workload` |
| receive latency, first beat to write request | at most 7 cycles | 5 cycles | bench `+test=latency` |
| shortest `host_clk` phase over five switches each way | at least 470 ps | 470 ps | bench `+test=rate_switch` |
| mutants caught, all modules / control | 85% / 70% | 93.3% (28 of 30) / 90% (18 of 20) | sign-off `mutants` |
| no control output unknown after each reset (Icarus, four-state) | none | 104 checks passed | `make reset-xcheck` |
| placed setup slack, fast mode, SS | no worse than -47 ps | -286 ps (scan enable tree), -176 ps on functional paths: not met | flow `base` on the final outline, detailed placement |
| starting utilization | 53% | 52.96% | flow `base`, floorplan |
| SLVT share of instances | at most 28% | 3.0% after placement | flow `base` on the 312 x 78 um strip |
| setup and hold in every mode after routing | met | not run yet | |
| `host_clk` skew / insertion | 80 ps / 350 ps | not run yet | |
| static IR drop per rail | at most 3% | not run yet | |

## Status

Closed: the specification, the interface specification and the review record;
the Murphi models; the whole RTL at full size; the self-checking testbench with
12 runs, which all pass on the RTL; constraints for the three modes; the flow
through detailed placement with its own floorplan, pin, power-grid and scan
scripts; the CI path.

Open: placed setup slack on the final outline (see the run record "Placement
on the final outline"); scan chain stitching and the scan shift simulation, the clock trees,
routing, GDS and the whole sign-off run in every mode; the crossing list for
sign-off; RTL freeze. The design is not signed off.

Known weaknesses:

* The Murphi allocator model checks the pipeline in the form the plan states.
  The receive unit as built binds at the cycle-1 compare, keeps packet starts
  two cycles apart and reads ring slots at fixed cycles, and that arrangement
  is not model-checked (see the protocol models document, section Open
  points).
* The bench does not replay each Murphi counterexample sequence on its own,
  and it injects no error completion on a descriptor read.
* The shortest `clk_rst_n` pulse (30 ns) is tested on `clk_g4` in the
  committed bench. On `clk_g5` it was tested only in a bench variant, which
  found a fault that is now fixed.
* Transmit reaches the goal only with a maximum read size of 256 B or more,
  since 128 tags of 128 B keep too little in flight.
* The move to eight engines and the ring layout (queue q in ring memory
  q mod 4) have had no second design review.
* Four mutants survive within the bars. Three change nothing the bench can
  see: the reclaim counter memory's enable stuck at 1 (only extra idle
  reads), the clear of the register port's acknowledge synchronizer (already
  0 when the link reset ends, barring metastability) and a one-cycle delay of
  a packet read (no issue time is specified). The fourth removes the reset of
  `tx_abort`, which shows only as an unknown value after power-up: the
  four-state reset check covers it, the mutant runs do not.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog and, for `make model`, the Debian package
`rumur`. Only SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the four-state reset check, then the flow through placement with its checks, the early sign-off of every mode and the floorplan check |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/flow/$(RUN)` (default `base`) |
| `make model` | the Murphi models, outside CI |
| `make reset-xcheck` | the four-state reset check in Icarus |
| `signoff run signoff/pdma.toml` | the whole sign-off |

`build/` is kept out of the repository.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and the SRAM wrappers |
| `models/` | simulation models of the SRAM macros |
| `tb/`, `model/` | the testbench, the reference model and the Murphi models |
| `flow/` | constraints by mode, flow settings and Tcl hooks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface specification, review record, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
