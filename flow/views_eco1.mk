# Hand-off views of release 1.1, from the final database of RUN and VARIANT
# into VIEWS (build/views_eco1 unless given). make views-eco1-update then
# copies those that are committed into views/eco1/.
#
# The abstract, pin order, constraints, extraction and netlist are built by
# the rules of flow/views.mk. What differs from release 1.0 goes into the eco1
# folder of VIEWS: an early and a late timing model for each mode and corner,
# the GDS with its dates cleared, and the checksums.
#
# Outside the build since release 1.2, whose sources carry the fix: these
# targets run at commit 54c8390, where the Makefile includes this file.

PYTHON_EXE ?= python3

.PHONY: views-eco1 views-eco1-update

ifeq ($(origin VIEWS),file)

# The rules of flow/views.mk build into VIEWS, so it is set for the whole make.
views-eco1 views-eco1-update:
	$(MAKE) $@ VIEWS=build/views_eco1

else

ECO1_VIEWS = $(VIEWS)/eco1
ECO1_MODELS = $(foreach model,$(VIEW_MODELS),$(addprefix $(ECO1_VIEWS)/lib/pdma_$(model),_early.lib _late.lib))

views-eco1: $(VIEWS)/pdma.lef $(VIEWS)/pdma_pin_order.txt $(VIEW_SDC) $(ECO1_MODELS) \
	$(foreach model,$(VIEW_MODELS),$(addprefix $(ECO1_VIEWS)/lib/pdma_$(model),.ports.tsv .checked)) \
	$(ECO1_VIEWS)/pdma.gds.checked $(ECO1_VIEWS)/checksums.txt

# Early and late models, one session each
$(ECO1_VIEWS)/lib/pdma_%_early.lib $(ECO1_VIEWS)/lib/pdma_%_late.lib $(ECO1_VIEWS)/lib/pdma_%.ports.tsv: \
	$(VIEW_SPEF) flow/scripts/views_model_eco1.tcl flow/scripts/views_figures_eco1.tcl \
	flow/scripts/views_model.tcl flow/scripts/port_figures.tcl flow/constraints/pdma_common.tcl \
	$(addprefix flow/constraints/pdma_,fast.sdc slow.sdc)
	$(VIEW_ORFS) RUN_SCRIPT=flow/scripts/views_model_eco1.tcl RUN_LOG_NAME_STEM=model_eco1_$* \
	  VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) > /dev/null \
	  || (tail -20 $(VIEWS)/logs/model_eco1_$*.log; exit 1)
	@grep -E "^(Early arcs|Forwarded clock):" $(VIEWS)/logs/model_eco1_$*.log

# Each pair read back against the block, late for the late analysis and early
# for the early one, then timed in a parent with kit registers of its corner
VIEW_CELLS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
$(ECO1_VIEWS)/lib/pdma_%.checked: $(ECO1_VIEWS)/lib/pdma_%_early.lib $(ECO1_VIEWS)/lib/pdma_%_late.lib \
	$(ECO1_VIEWS)/lib/pdma_%.ports.tsv tests/views/check_model.tcl tests/views/check_parent.tcl \
	tests/cases/views_parent.v flow/scripts/port_figures.tcl flow/scripts/views_figures_eco1.tcl
	MODEL=$(ECO1_VIEWS)/lib/pdma_$*_late.lib MODEL_EARLY=$(ECO1_VIEWS)/lib/pdma_$*_early.lib \
	  FIGURES=$(ECO1_VIEWS)/lib/pdma_$*.ports.tsv WORK=$(ECO1_VIEWS)/check \
	  sta -no_init -exit tests/views/check_model.tcl > $(VIEWS)/logs/check_eco1_$*.log 2>&1 \
	  || (tail -25 $(VIEWS)/logs/check_eco1_$*.log; exit 1)
	@grep -E "compared|PASS" $(VIEWS)/logs/check_eco1_$*.log
	MODEL=$(ECO1_VIEWS)/lib/pdma_$*_late.lib MODEL_EARLY=$(ECO1_VIEWS)/lib/pdma_$*_early.lib \
	  FIGURES=$(ECO1_VIEWS)/lib/pdma_$*.ports.tsv \
	  CELLS="$(wildcard $(addprefix $(VIEW_CELLS)/asap7sc7p5t_,SEQ_RVT_$(word 2,$(subst _, ,$*))_nldm_*.lib \
	    INVBUF_RVT_$(word 2,$(subst _, ,$*))_nldm_*.lib.gz))" \
	  sta -no_init -exit tests/views/check_parent.tcl > $(VIEWS)/logs/check_eco1_parent_$*.log 2>&1 \
	  || (tail -25 $(VIEWS)/logs/check_eco1_parent_$*.log; exit 1)
	@grep -E "PASS" $(VIEWS)/logs/check_eco1_parent_$*.log
	touch $@

# GDS with its dates cleared, then held to the flow's
$(ECO1_VIEWS)/pdma.gds: $(FLOW_RESULTS)/6_final.gds flow/scripts/views_gds_eco1.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/scripts/views_gds_eco1.py $< $@

$(ECO1_VIEWS)/pdma.gds.checked: $(ECO1_VIEWS)/pdma.gds tests/views/check_gds.py
	mkdir -p $(VIEWS)/logs
	$(PYTHON_EXE) tests/views/check_gds.py $(FLOW_RESULTS)/6_final.gds $< > $(VIEWS)/logs/check_eco1_gds.log 2>&1 \
	  || (tail -20 $(VIEWS)/logs/check_eco1_gds.log; exit 1)
	@cat $(VIEWS)/logs/check_eco1_gds.log
	touch $@

# Checksums of the views too large to commit, by their paths in VIEWS
$(ECO1_VIEWS)/checksums.txt: $(VIEWS)/pdma.v $(ECO1_VIEWS)/pdma.gds $(VIEW_SPEF)
	cd $(VIEWS) && { \
	  echo "# SHA-256 of the pdma views of release 1.1 kept out of the repository, written by make views-eco1 from $(VIEW_SOURCE)"; \
	  echo "# The GDS dates are cleared, and the SPEF sums leave out the *DATE line."; \
	  sha256sum pdma.v eco1/pdma.gds; \
	  for spef in $(patsubst $(VIEWS)/%,%,$(VIEW_SPEF)); do \
	    grep -v '^\*DATE ' $$spef | sha256sum | sed "s|-$$|$$spef|"; \
	  done; \
	} > eco1/checksums.txt.tmp
	mv $@.tmp $@

# The committed views of release 1.1, after make views-eco1
views-eco1-update:
	mkdir -p views/eco1/lib views/eco1/sdc
	cp $(VIEWS)/pdma.lef $(VIEWS)/pdma_pin_order.txt $(ECO1_VIEWS)/checksums.txt views/eco1/
	cp $(ECO1_MODELS) views/eco1/lib/
	cp $(VIEW_SDC) views/eco1/sdc/

endif
