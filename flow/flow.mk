HLU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

BANK_WORK := $(HLU_ROOT)/build/hlu_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/hlu_bank/base
BANK_VIEWS := $(BANK_WORK)/views

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless it is given here
# SDFH stays free so that repair can size the scan flops, and RVT serves only as the ports' driving cell
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

BANK_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(HLU_ROOT)/flow/hlu_bank/config.mk \
	WORK_HOME=$(BANK_WORK) \
	NUM_CORES=6 \
	DONT_USE_CELLS='$(BANK_DONT_USE)'

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-abstract bank-image bank-ci-place

# each stage runs afresh from the saved database of the one before
bank-synth:
	$(BANK_ORFS) clean_synth
	$(BANK_ORFS) synth

bank-floorplan:
	$(BANK_ORFS) synth
	$(BANK_ORFS) do-floorplan

bank-place:
	$(BANK_ORFS) floorplan
	$(BANK_ORFS) do-place

bank-cts:
	$(BANK_ORFS) place
	$(BANK_ORFS) do-cts

# placed views for the top, one session a corner
bank-abstract:
	$(BANK_ORFS) place
	$(BANK_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(BANK_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	$(BANK_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=typical
	mkdir -p $(BANK_VIEWS)
	cp $(BANK_RESULTS)/hlu_bank.lef $(BANK_RESULTS)/hlu_bank_slow.lib $(BANK_RESULTS)/hlu_bank_fast.lib \
		$(BANK_RESULTS)/hlu_bank_typical.lib $(BANK_VIEWS)/

bank-image:
	$(BANK_ORFS) place
	QT_QPA_PLATFORM=offscreen HLU_BANK_ODB=$(BANK_RESULTS)/3_place.odb HLU_BANK_IMAGE=$(BANK_WORK)/hlu_bank_placed.png \
		openroad -no_init -threads 6 -exit $(HLU_ROOT)/flow/scripts/hlu_bank_image.tcl

# CI: through global placement, then the constraint, macro and supply checks
bank-ci-place:
	$(BANK_ORFS) synth
	$(BANK_ORFS) do-floorplan
	$(BANK_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(BANK_ORFS) run RUN_SCRIPT=$(HLU_ROOT)/flow/scripts/hlu_bank_ci_check.tcl RUN_LOG_NAME_STEM=ci_check
