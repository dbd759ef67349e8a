TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

TOP_WORK := $(TOP_ROOT)/build/hlu
TOP_RESULTS := $(TOP_WORK)/results/asap7/hlu/base
TOP_VIEWS := $(TOP_ROOT)/build/hlu_bank/views

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless it is given here
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# the detailed router alone takes 12 threads, and only one routing of the top fits in memory at a time
TOP_ROUTE_CORES := 12
# the router's passes; fewer give a routed database with its violations left in, to read them early
TOP_ROUTE_ITERATIONS ?= 64

TOP_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/hlu/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=6 \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-views top-floorplan top-place top-cts top-grt top-route top-eco top-final top-handoff top-image

top-views:
	@for view in hlu_bank.lef hlu_bank_slow.lib hlu_bank_fast.lib; do \
		test -f $(TOP_VIEWS)/$$view || { echo "missing partition view $(TOP_VIEWS)/$$view"; exit 1; }; \
	done

# the partition is a black box with its LEF and Liberty views; each stage runs afresh from the saved
# database of the one before
top-synth: top-views
	$(TOP_ORFS) synth

top-floorplan: top-views
	$(TOP_ORFS) synth
	$(TOP_ORFS) do-floorplan

top-place: top-views
	$(TOP_ORFS) floorplan
	$(TOP_ORFS) do-place

# the tree and the routes start from the saved database of the stage before when it exists, since the flow
# counts every stage out of date after any edit of config.mk, such as a clock-tree or route setting
top-cts: top-views
	test -f $(TOP_RESULTS)/3_place.odb || $(TOP_ORFS) place
	$(TOP_ORFS) do-cts

# global route with the trunk balanced in its hook, then repair on its parasitics in a session of its own
top-grt: top-views
	test -f $(TOP_RESULTS)/4_cts.odb || $(TOP_ORFS) cts
	$(TOP_ORFS) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_balanced.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_route_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair

# global and detailed route; the routed database is kept aside for the ECO stage
top-route: top-views
	test -f $(TOP_RESULTS)/5_1_grt.odb || $(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-grt
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(TOP_ROUTE_CORES) \
		DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ITERATIONS)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_eco.odb

# timing ECO on the routed database, which it replaces
top-eco: top-views
	test -f $(TOP_RESULTS)/5_route_pre_eco.odb || $(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-route
	rm -f $(TOP_WORK)/reports/asap7/hlu/base/5_eco.rpt
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before \
		HLU_ECO_ODB=5_route_pre_eco.odb HLU_ECO_SPEF=5_eco_before.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after \
		HLU_ECO_ODB=5_route.odb HLU_ECO_SPEF=5_eco_after.spef

# fill, extraction, final report and GDS
top-final: top-views
	test -f $(TOP_RESULTS)/5_route.odb || $(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-route
	$(TOP_ORFS) do-final
	$(TOP_ORFS) do-gds

# hand-off views of the routed top, one session a corner, from the final database and its parasitics, with
# the constraints less their driving cells; written and checked aside, then moved in together with the
# netlist, parasitics and constraints
TOP_HANDOFF := $(TOP_WORK)/handoff

top-handoff: top-views
	test -f $(TOP_RESULTS)/6_final.odb || $(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile top-final
	grep -v '^set_driving_cell' $(TOP_RESULTS)/6_final.sdc > $(TOP_RESULTS)/6_views.sdc
	ln -sf 6_final.odb $(TOP_RESULTS)/6_views.odb
	ln -sf 6_final.spef $(TOP_RESULTS)/6_views.spef
	rm -rf $(TOP_HANDOFF).new
	mkdir -p $(TOP_HANDOFF).new
	for corner in slow fast typical; do \
		$(TOP_ORFS) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$$corner || exit 1; \
		mv $(TOP_RESULTS)/hlu_$$corner.lib $(TOP_HANDOFF).new/ || exit 1; \
	done
	mv $(TOP_RESULTS)/hlu.lef $(TOP_HANDOFF).new/
	HLU_VIEWS_NEW=$(TOP_HANDOFF).new $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/views_check.tcl \
		RUN_LOG_NAME_STEM=views_check
	cp $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc $(TOP_HANDOFF).new/
	rm -rf $(TOP_HANDOFF)
	mv $(TOP_HANDOFF).new $(TOP_HANDOFF)

top-image:
	cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen HLU_TOP_ODB=$(TOP_RESULTS)/3_place.odb \
		HLU_TOP_IMAGE=$(TOP_WORK)/hlu_placed.png \
		openroad -no_init -threads 6 -exit $(TOP_ROOT)/flow/scripts/top_image.tcl
