# pdma build targets

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Flow runs
# Each run has its own folder under build/flow. NUM_CORES bounds the threads
# of one run.
RUN ?= base
NUM_CORES ?= 8
# Threads of the whole sign-off at the end of make signoff. A check changes
# no layout, so its thread count may differ from the flow's.
SIGNOFF_JOBS ?= $(NUM_CORES)
FLOW_WORK = build/flow/$(RUN)
VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pdma/$(VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/pdma/$(VARIANT)
ROUTE_RESULTS = $(FLOW_WORK)/results/asap7/pdma/base
MODES = fast slow shift

# The platform sets DONT_USE_CELLS itself, so the project's list goes on the
# command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
	FLOW_VARIANT=$(VARIANT) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: ci synth floorplan place cts route finish eco eco2 eco-spacing eco3 eco-route signoff ci-place clean-flow model picture report-place scan-shift report-clock report-duty $(addprefix check-mode-,$(MODES))

synth floorplan place cts route finish:
	$(ORFS) $@

# CI on every landing: the bench, its mutants and coverage, then the flow
# through placement. The sign-off run gets a folder of its own, since a run
# empties its folder.
ci:
	signoff run signoff/pdma.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) reset-xcheck
	$(MAKE) ring-wait-proof
	$(MAKE) doorbell-wait-proof
	$(MAKE) ci-place

# Flow through global placement with its checks, then the constraints of
# every mode, the early sign-off and the floorplan targets.
ci-place:
	$(ORFS) 3_3_place_gp
	$(MAKE) -j3 $(addprefix check-mode-,$(MODES))
	signoff run signoff/pdma.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=flow/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

# The three mode checks run side by side, each into its own log.
$(addprefix check-mode-,$(MODES)): check-mode-%:
	$(ORFS) run RUN_SCRIPT=flow/scripts/check_mode.tcl \
	  RUN_LOG_NAME_STEM=check_mode_$* CHECK_MODE=$* > /dev/null \
	  || (tail -25 $(FLOW_LOGS)/check_mode_$*.log; exit 1)
	@tail -1 $(FLOW_LOGS)/check_mode_$*.log

clean-flow:
	rm -rf $(FLOW_WORK)

# Murphi models of the buffer ownership protocol and the allocator pipeline,
# outside CI (Debian package rumur).
model:
	bash model/run.sh

# Four-state reset simulation in Icarus
.PHONY: reset-xcheck
reset-xcheck:
	bash tests/reset_xcheck/run.sh

# Ring wait bounds by k-induction
.PHONY: ring-wait-proof
ring-wait-proof:
	bash tests/ring_wait/run.sh

# Doorbell port bounds by k-induction
.PHONY: doorbell-wait-proof
doorbell-wait-proof:
	bash tests/doorbell_wait/run.sh

# The README's layout pictures, of the placed and the final database of the
# run. The GUI leaves out standard cells below about 0.25 um a pixel, so the
# pictures are drawn at that scale and reduced with ImageMagick.
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(ROUTE_RESULTS)/3_place.odb \
	  PICTURE_FILE=$(FLOW_WORK)/pdma_placed_full.png PICTURE_RESOLUTION=0.25 \
	  openroad -no_init -exit flow/scripts/picture.tcl
	convert $(FLOW_WORK)/pdma_placed_full.png -resize 900x -colors 64 doc/pictures/pdma_placed.png
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE_ROUTING=1 \
	  PICTURE_FILE=$(FLOW_WORK)/pdma_routed_full.png PICTURE_RESOLUTION=0.25 \
	  openroad -no_init -exit flow/scripts/picture.tcl
	convert $(FLOW_WORK)/pdma_routed_full.png -resize 900x -colors 64 doc/pictures/pdma_routed.png

# Timing and layout ECO on the routed database of the run, into the flow
# variant eco, then its final report and GDS: repairs in the flow's
# constraints (flow/scripts/eco.tcl), hold in shift
# (flow/scripts/eco_shift.tcl), then one incremental route of both
# (flow/scripts/eco_route_run.tcl). eco-route starts again from the route.
# ECO_FROM and ECO_VARIANT name the variant it starts from and the one it
# writes, so that `make eco ECO_FROM=eco ECO_VARIANT=eco2` repairs what the
# first pass's route took back.
ECO_FROM ?= base
ECO_VARIANT ?= eco
ECO_INPUT = $(FLOW_WORK)/results/asap7/pdma/$(ECO_FROM)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/pdma/$(ECO_VARIANT)
# The ECO sessions read the clock gate views that the analyses read
# (flow/analyses.mk), since sign-off times shift through the clock gates as
# those do.
ECO_LIBERTY = build/analyses/liberty
# Both passes keep the clock tree's wires (eco_route.tcl), and end with the
# spacing stage for the nets routed beside them. Run r25's first pass, which
# laid the trunk and fishbone anew, took insertion from 369.4 to 400.2 ps;
# with the wires kept it read 370.3 ps. The second pass keeps the sizes of
# long nets' drivers too (eco.tcl).
ECO_KEEP_CLOCK_WIRES ?= 1
ECO_KEEP_LONG_DRIVERS ?= 0
ECO_ENV = ECO_LIBERTY=$(abspath $(ECO_LIBERTY)) ECO_KEEP_CLOCK_WIRES=$(ECO_KEEP_CLOCK_WIRES) \
	ECO_KEEP_LONG_DRIVERS=$(ECO_KEEP_LONG_DRIVERS)
eco:
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_INPUT)/6_final.odb $(ECO_RESULTS)/eco_input.odb
	cp $(ECO_INPUT)/6_final.spef $(ECO_RESULTS)/eco_input.spef
	cp $(firstword $(wildcard $(ECO_INPUT)/6_final.sdc) $(ECO_INPUT)/6_1_fill.sdc) $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_INPUT)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_placed.odb \
	  $(ECO_RESULTS)/eco_shift_placed.odb $(ECO_RESULTS)/eco_before.tcl
	$(MAKE) $(ECO_LIBERTY)/views.done
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  $(ECO_ENV)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/scripts/eco_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_shift \
	  $(ECO_ENV)
	$(MAKE) eco-route
	if [ "$(ECO_KEEP_CLOCK_WIRES)" = 1 ]; then $(MAKE) eco-spacing; fi

eco-route:
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(MAKE) $(ECO_LIBERTY)/views.done
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/scripts/eco_route_run.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	  $(ECO_ENV)
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Second ECO pass, on the routed result of the first: it reads the
# extraction of the first pass's route, which is the one sign-off reads, and
# repairs what that route moved (run r24: setup -4.1 ps, hold -1.1 ps, 14 pins
# over the slew limit on one rerouted net).
eco2:
	$(MAKE) eco ECO_FROM=eco ECO_VARIANT=eco2 ECO_KEEP_CLOCK_WIRES=1 ECO_KEEP_LONG_DRIVERS=1

# Signal nets that a pass routed nearer a kept wide clock wire than the
# spacing table allows, routed again with the bands beside the wide wires
# obstructed (flow/scripts/eco_spacing.tcl), then the final report and GDS
# again when a net was routed. On run r24 the second pass left two such nets,
# which sign-off's routing check found as M6 spacing markers.
eco-spacing:
	rm -f $(ECO_RESULTS)/eco_spacing.routed
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=flow/scripts/eco_spacing.tcl RUN_LOG_NAME_STEM=6_0_eco_spacing $(ECO_ENV)
	if [ -f $(ECO_RESULTS)/eco_spacing.routed ]; then $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds; fi

# Threshold flavour pass on the routed result of the second pass (variant
# eco3): setup paths under 3 ps get SL cells, with no routing
# (flow/scripts/eco_flavour.tcl). On run r24 the second pass's route left
# -10.6 ps of setup on three clock gate enables.
FLAVOUR_INPUT = $(FLOW_WORK)/results/asap7/pdma/eco2
FLAVOUR_RESULTS = $(FLOW_WORK)/results/asap7/pdma/eco3
eco3:
	mkdir -p $(FLAVOUR_RESULTS)
	cp $(FLAVOUR_INPUT)/6_final.odb $(FLAVOUR_RESULTS)/eco_input.odb
	cp $(FLAVOUR_INPUT)/6_final.spef $(FLAVOUR_RESULTS)/eco_input.spef
	cp $(firstword $(wildcard $(FLAVOUR_INPUT)/6_final.sdc) $(FLAVOUR_INPUT)/6_1_fill.sdc) $(FLAVOUR_RESULTS)/6_1_fill.sdc
	cp $(FLAVOUR_INPUT)/scan_chains.txt $(FLAVOUR_RESULTS)/scan_chains.txt
	rm -f $(FLAVOUR_RESULTS)/6_1_fill.odb
	$(MAKE) $(ECO_LIBERTY)/views.done
	$(ORFS) FLOW_VARIANT=eco3 run RUN_SCRIPT=flow/scripts/eco_flavour.tcl RUN_LOG_NAME_STEM=6_0_eco_flavour $(ECO_ENV)
	test -f $(FLAVOUR_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco3 do-6_report do-gds

# Fast-mode slack of the placed database, into the run's logs
report-place:
	$(ORFS) run RUN_SCRIPT=flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place

# Scan shift simulation of the final netlist through all 16 chains, about 5
# minutes in Icarus
scan-shift:
	bash tests/scan_shift/run.sh $(FLOW_RESULTS)/6_final.v

CLOCK_ODB ?= $(FLOW_RESULTS)/6_final.odb
# host_clk insertion and skew at both rates, SLVT share and utilization of
# the final database, or of CLOCK_ODB. The target fails when a target is
# missed or a figure is absent.
report-clock:
	status=0; \
	$(ORFS) run RUN_SCRIPT=flow/scripts/report_clock.tcl RUN_LOG_NAME_STEM=report_clock \
	  ODB=$(CLOCK_ODB) > /dev/null || status=1; \
	grep -E "^(PASS|MISS|FAIL)" $(FLOW_LOGS)/report_clock.log || status=1; \
	exit $$status

# Duty-cycle distortion of host_clk at the forwarded clock ports by static
# timing, stage by stage, at SS, TT and FF, of the final database or of
# CLOCK_ODB
report-duty:
	status=0; \
	$(ORFS) run RUN_SCRIPT=flow/scripts/report_duty.tcl RUN_LOG_NAME_STEM=report_duty \
	  ODB=$(CLOCK_ODB) > /dev/null || status=1; \
	grep -E "^(PASS|MISS|FAIL)" $(FLOW_LOGS)/report_duty.log || status=1; \
	exit $$status

# The whole flow to GDS, the ECO on the routed database, the whole sign-off
# of the ECO's database with its figures written to runs/signoff.csv, the
# project's own checks and the analyses, outside CI. Every check runs, and
# the target fails if any of them failed. SIGNOFF_VARIANT=base signs off the
# routed database without the ECO.
SIGNOFF_VARIANT ?= eco3
signoff:
	$(ORFS) finish
	if [ "$(SIGNOFF_VARIANT)" = eco3 ]; then $(MAKE) eco && $(MAKE) eco2 && $(MAKE) eco3; fi
	status=0; \
	$(MAKE) -j6 views VARIANT=$(SIGNOFF_VARIANT) NUM_CORES=2 || status=1; \
	$(MAKE) views-update VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	signoff run signoff/pdma.toml -D run=$(RUN) -D variant=$(SIGNOFF_VARIANT) -j $(SIGNOFF_JOBS) --record --out build/signoff/full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) reset-xcheck || status=1; \
	$(MAKE) scan-shift VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) report-clock VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) rate-switch-gate VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) report-duty VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) analyses VARIANT=$(SIGNOFF_VARIANT) POWER_SIGNOFF=build/signoff/full || status=1; \
	exit $$status

include flow/rate_switch.mk
include flow/analyses.mk
include flow/views.mk
