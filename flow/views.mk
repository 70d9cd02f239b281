# Hand-off views of the final database of RUN and VARIANT, into build/views.
# make views-update then copies those that are committed into views/.

PYTHON_EXE ?= python3

VIEWS = build/views
VIEW_ODB = $(FLOW_RESULTS)/6_final.odb
VIEW_SOURCE = run $(RUN), variant $(VARIANT)
VIEW_CORNERS = SS TT FF
VIEW_MODELS = $(foreach mode,fast slow,$(addprefix $(mode)_,$(VIEW_CORNERS)))
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spef/pdma_$(corner).spef)
VIEW_SDC = $(foreach mode,$(MODES),$(VIEWS)/sdc/pdma_$(mode).sdc) $(VIEWS)/sdc/pdma_common.tcl

# Each session logs into build/views/logs rather than the run's own folders.
VIEW_ORFS = $(ORFS) LOG_DIR=$(abspath $(VIEWS)/logs) REPORTS_DIR=$(abspath $(VIEWS)/reports) \
	OBJECTS_DIR=$(abspath $(VIEWS)/objects) VIEWS_DIR=$(VIEWS) VIEW_ODB=$(VIEW_ODB) \
	VIEW_SOURCE='$(VIEW_SOURCE)' run

.PHONY: views views-update

VIEW_LIBS = $(foreach model,$(VIEW_MODELS),$(addprefix $(VIEWS)/lib/pdma_$(model),_early.lib _late.lib))

views: $(VIEWS)/pdma.lef $(VIEWS)/pdma_pin_order.txt $(VIEW_SDC) $(VIEW_LIBS) \
	$(foreach model,$(VIEW_MODELS),$(addprefix $(VIEWS)/lib/pdma_$(model),.ports.tsv .checked)) \
	$(VIEWS)/pdma.gds.checked $(VIEWS)/checksums.txt

# Abstract and pin order
$(VIEWS)/pdma.lef $(VIEWS)/pdma_pin_order.txt &: $(VIEW_ODB) flow/scripts/views_layout.tcl
	$(VIEW_ORFS) RUN_SCRIPT=flow/scripts/views_layout.tcl RUN_LOG_NAME_STEM=layout > /dev/null \
	  || (tail -20 $(VIEWS)/logs/layout.log; exit 1)

# Parasitics, one extraction for the three corners
$(VIEW_SPEF) &: $(VIEW_ODB) flow/scripts/views_spef.tcl
	$(VIEW_ORFS) RUN_SCRIPT=flow/scripts/views_spef.tcl RUN_LOG_NAME_STEM=spef > /dev/null \
	  || (tail -20 $(VIEWS)/logs/spef.log; exit 1)

# Early and late timing models, one session for each mode and corner, with
# the block's own port figures and clock arcs at the forwarded clocks
$(VIEWS)/lib/pdma_%_early.lib $(VIEWS)/lib/pdma_%_late.lib $(VIEWS)/lib/pdma_%.ports.tsv: \
	$(VIEW_SPEF) flow/scripts/views_model_pair.tcl flow/scripts/views_figures.tcl \
	flow/scripts/views_model.tcl flow/scripts/port_figures.tcl flow/constraints/pdma_common.tcl \
	$(addprefix flow/constraints/pdma_,fast.sdc slow.sdc)
	$(VIEW_ORFS) RUN_SCRIPT=flow/scripts/views_model_pair.tcl RUN_LOG_NAME_STEM=model_$* \
	  VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) > /dev/null \
	  || (tail -20 $(VIEWS)/logs/model_$*.log; exit 1)
	@grep -E "^(Early arcs|Forwarded clock):" $(VIEWS)/logs/model_$*.log

# Each pair read back against the block, late for the late analysis and early
# for the early one, then timed in a parent with kit registers of its corner
VIEW_CELLS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
$(VIEWS)/lib/pdma_%.checked: $(VIEWS)/lib/pdma_%_early.lib $(VIEWS)/lib/pdma_%_late.lib \
	$(VIEWS)/lib/pdma_%.ports.tsv tests/views/check_model.tcl tests/views/check_parent.tcl \
	tests/cases/views_parent.v flow/scripts/port_figures.tcl flow/scripts/views_figures.tcl
	MODEL=$(VIEWS)/lib/pdma_$*_late.lib MODEL_EARLY=$(VIEWS)/lib/pdma_$*_early.lib \
	  FIGURES=$(VIEWS)/lib/pdma_$*.ports.tsv WORK=$(VIEWS)/check \
	  sta -no_init -exit tests/views/check_model.tcl > $(VIEWS)/logs/check_$*.log 2>&1 \
	  || (tail -25 $(VIEWS)/logs/check_$*.log; exit 1)
	@grep -E "compared|PASS" $(VIEWS)/logs/check_$*.log
	MODEL=$(VIEWS)/lib/pdma_$*_late.lib MODEL_EARLY=$(VIEWS)/lib/pdma_$*_early.lib \
	  FIGURES=$(VIEWS)/lib/pdma_$*.ports.tsv \
	  CELLS="$(wildcard $(addprefix $(VIEW_CELLS)/asap7sc7p5t_,SEQ_RVT_$(word 2,$(subst _, ,$*))_nldm_*.lib \
	    INVBUF_RVT_$(word 2,$(subst _, ,$*))_nldm_*.lib.gz))" \
	  sta -no_init -exit tests/views/check_parent.tcl > $(VIEWS)/logs/check_parent_$*.log 2>&1 \
	  || (tail -25 $(VIEWS)/logs/check_parent_$*.log; exit 1)
	@grep -E "PASS" $(VIEWS)/logs/check_parent_$*.log
	touch $@

# Constraints by mode, as in flow/constraints, with the common file beside them
$(VIEWS)/sdc/pdma_common.tcl: flow/constraints/pdma_common.tcl
	mkdir -p $(@D)
	(echo "# pdma common constraints, copied by make views from flow/constraints for $(VIEW_SOURCE)"; cat $<) > $@

$(VIEWS)/sdc/pdma_%.sdc: flow/constraints/pdma_%.sdc
	mkdir -p $(@D)
	(echo "# pdma $* mode constraints, copied by make views from flow/constraints for $(VIEW_SOURCE)"; \
	  sed 's|^source flow/constraints/pdma_common.tcl$$|source [file join [file dirname [info script]] pdma_common.tcl]|' $<) > $@
	grep -q "file dirname \[info script\]" $@

# Netlist as the flow wrote it
$(VIEWS)/pdma.v: $(FLOW_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# GDS with its dates cleared, then held to the flow's
$(VIEWS)/pdma.gds: $(FLOW_RESULTS)/6_final.gds flow/scripts/views_gds.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/scripts/views_gds.py $< $@

$(VIEWS)/pdma.gds.checked: $(VIEWS)/pdma.gds tests/views/check_gds.py
	mkdir -p $(VIEWS)/logs
	$(PYTHON_EXE) tests/views/check_gds.py $(FLOW_RESULTS)/6_final.gds $< > $(VIEWS)/logs/check_gds.log 2>&1 \
	  || (tail -20 $(VIEWS)/logs/check_gds.log; exit 1)
	@cat $(VIEWS)/logs/check_gds.log
	touch $@

# Checksums of the views too large to commit. A SPEF's *DATE line changes
# with every extraction, so its sum leaves that line out.
$(VIEWS)/checksums.txt: $(VIEWS)/pdma.v $(VIEWS)/pdma.gds $(VIEW_SPEF)
	cd $(VIEWS) && { \
	  echo "# SHA-256 of the pdma views kept out of the repository, written by make views from $(VIEW_SOURCE)"; \
	  echo "# The GDS dates are cleared, and the SPEF sums leave out the *DATE line."; \
	  sha256sum pdma.v pdma.gds; \
	  for spef in $(patsubst $(VIEWS)/%,%,$(VIEW_SPEF)); do \
	    grep -v '^\*DATE ' $$spef | sha256sum | sed "s|-$$|$$spef|"; \
	  done; \
	} > checksums.txt.tmp
	mv $(VIEWS)/checksums.txt.tmp $@

# The committed views, after make views
views-update:
	mkdir -p views/lib views/sdc
	rm -f views/lib/*.lib
	cp $(VIEWS)/pdma.lef $(VIEWS)/pdma_pin_order.txt $(VIEWS)/checksums.txt views/
	cp $(VIEW_LIBS) views/lib/
	cp $(VIEW_SDC) views/sdc/
