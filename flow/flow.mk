HLU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

BANK_WORK := $(HLU_ROOT)/build/hlu_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/hlu_bank/base
BANK_VIEWS := $(BANK_WORK)/views
BANK_VIEWS_NEW := $(BANK_WORK)/views.new

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless it is given here
# SDFH stays free so that repair can size the scan flops, and RVT serves only as the ports' driving cell
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# the flow's make goes by dates; these re-date unchanged stages by content and note each stage's inputs after a run
BANK_REFRESH := $(HLU_ROOT)/scripts/stage_dates.sh refresh hlu_bank
BANK_RECORD := $(HLU_ROOT)/scripts/stage_dates.sh record hlu_bank

BANK_CORES ?= 6

BANK_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(HLU_ROOT)/flow/hlu_bank/config.mk \
	WORK_HOME=$(BANK_WORK) \
	NUM_CORES=$(BANK_CORES) \
	DONT_USE_CELLS='$(BANK_DONT_USE)'

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-views bank-abstract bank-image \
	bank-handoff \
	bank-image-routed bank-ci-place

# each stage runs afresh from the saved database of the one before
bank-synth:
	$(BANK_ORFS) clean_synth
	$(BANK_ORFS) synth
	$(BANK_RECORD)

bank-floorplan:
	$(BANK_REFRESH)
	$(BANK_ORFS) synth
	$(BANK_ORFS) do-floorplan
	$(BANK_RECORD)

bank-place:
	$(BANK_REFRESH)
	$(BANK_ORFS) floorplan
	$(BANK_ORFS) do-place
	$(BANK_RECORD)

bank-cts:
	$(BANK_REFRESH)
	$(BANK_ORFS) place
	$(BANK_ORFS) do-cts
	$(BANK_RECORD)

bank-route:
	$(BANK_REFRESH)
	$(BANK_ORFS) cts
	$(BANK_ORFS) do-route
	$(BANK_RECORD)

# fill, extraction, final report and GDS
bank-final:
	$(BANK_REFRESH)
	$(BANK_ORFS) route
	$(BANK_ORFS) do-final
	$(BANK_ORFS) do-gds
	$(BANK_RECORD)

# routed views for the top, one session a corner, from the final database and its parasitics, with the flow's
# constraints less their driving cells, which write_timing_model would count into every arc; they are written
# and checked aside, then moved in together
bank-views:
	$(BANK_REFRESH)
	$(BANK_ORFS) finish
	grep -v '^set_driving_cell' $(BANK_RESULTS)/6_final.sdc > $(BANK_RESULTS)/6_views.sdc
	ln -sf 6_final.odb $(BANK_RESULTS)/6_views.odb
	ln -sf 6_final.spef $(BANK_RESULTS)/6_views.spef
	rm -rf $(BANK_VIEWS_NEW)
	mkdir -p $(BANK_VIEWS_NEW)
	for corner in slow fast typical; do \
		$(BANK_ORFS) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$$corner || exit 1; \
		mv $(BANK_RESULTS)/hlu_bank_$$corner.lib $(BANK_VIEWS_NEW)/ || exit 1; \
	done
	mv $(BANK_RESULTS)/hlu_bank.lef $(BANK_VIEWS_NEW)/
	HLU_VIEWS_NEW=$(BANK_VIEWS_NEW) $(BANK_ORFS) run RUN_SCRIPT=$(HLU_ROOT)/flow/scripts/views_check.tcl \
		RUN_LOG_NAME_STEM=views_check
	mkdir -p $(BANK_VIEWS)
	mv $(BANK_VIEWS_NEW)/* $(BANK_VIEWS)/
	echo 6_final > $(BANK_VIEWS)/source
	rmdir $(BANK_VIEWS_NEW)

# constraints of each sign-off mode, evaluated on the final database and its parasitics into plain SDC, for
# a user of the partition outside this top
BANK_HANDOFF := $(BANK_WORK)/handoff

bank-handoff:
	rm -rf $(BANK_HANDOFF).new
	mkdir -p $(BANK_HANDOFF).new
	for mode in func shift; do \
		$(BANK_ORFS) run RUN_SCRIPT=$(HLU_ROOT)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
			CORNERS='slow fast typical' HLU_HANDOFF_ODB=$(BANK_RESULTS)/6_final.odb \
			HLU_HANDOFF_SPEF=$(BANK_RESULTS)/6_final.spef HLU_HANDOFF_MODE=$$mode \
			HLU_HANDOFF_SDC=$(HLU_ROOT)/flow/sdc/hlu_bank.$$mode.sdc \
			HLU_HANDOFF_OUT=$(BANK_HANDOFF).new/hlu_bank.$$mode.sdc || exit 1; \
	done
	rm -rf $(BANK_HANDOFF)
	mv $(BANK_HANDOFF).new $(BANK_HANDOFF)

# placed views for the top, one session a corner and without the driving cells, where no routed views exist;
# routed views stay whatever the dates, since in a working build a rebuilt placement had replaced the signed-off
# partition's views
bank-abstract:
	$(BANK_REFRESH)
	$(BANK_ORFS) place
	grep -v '^set_driving_cell' $(BANK_RESULTS)/3_place.sdc > $(BANK_RESULTS)/3_views.sdc
	ln -sf 3_place.odb $(BANK_RESULTS)/3_views.odb
	for corner in slow fast typical; do \
		$(BANK_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_views CORNERS=$$corner || exit 1; \
	done
	if grep -qs 6_final $(BANK_VIEWS)/source; then \
		echo "keeping the routed views in $(BANK_VIEWS)"; \
	else \
		mkdir -p $(BANK_VIEWS) && \
		cp $(BANK_RESULTS)/hlu_bank.lef $(BANK_RESULTS)/hlu_bank_slow.lib $(BANK_RESULTS)/hlu_bank_fast.lib \
			$(BANK_RESULTS)/hlu_bank_typical.lib $(BANK_VIEWS)/ && \
		echo 3_place > $(BANK_VIEWS)/source; \
	fi

bank-image:
	$(BANK_REFRESH)
	$(BANK_ORFS) place
	QT_QPA_PLATFORM=offscreen HLU_BANK_ODB=$(BANK_RESULTS)/3_place.odb HLU_BANK_IMAGE=$(BANK_WORK)/hlu_bank_placed.png \
		openroad -no_init -threads 6 -exit $(HLU_ROOT)/flow/scripts/hlu_bank_image.tcl

bank-image-routed:
	$(BANK_REFRESH)
	$(BANK_ORFS) finish
	QT_QPA_PLATFORM=offscreen HLU_BANK_ODB=$(BANK_RESULTS)/6_final.odb HLU_BANK_IMAGE=$(BANK_WORK)/hlu_bank_routed.png \
		openroad -no_init -threads 6 -exit $(HLU_ROOT)/flow/scripts/hlu_bank_image.tcl

# CI: through global placement, then the constraint, macro and supply checks
bank-ci-place:
	$(BANK_ORFS) synth
	$(BANK_ORFS) do-floorplan
	$(BANK_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(BANK_ORFS) run RUN_SCRIPT=$(HLU_ROOT)/flow/scripts/hlu_bank_ci_check.tcl RUN_LOG_NAME_STEM=ci_check
