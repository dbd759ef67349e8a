TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

TOP_WORK := $(TOP_ROOT)/build/hlu
TOP_RESULTS := $(TOP_WORK)/results/asap7/hlu/base
TOP_VIEWS := $(TOP_ROOT)/build/hlu_bank/views

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless it is given here
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# the detailed router alone takes 12 threads, in the route and in the ECO, and only one routing of the top fits
# in memory at a time
TOP_ROUTE_CORES := 12
# the router's passes; fewer give a routed database with its violations left in, to read them early
TOP_ROUTE_ITERATIONS ?= 64

TOP_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/hlu/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=6 \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	HLU_BANK_VIEWS=$(TOP_VIEWS)

# A stage is reused while its result exists and the content of its inputs matches the note written with it,
# because a new checkout dates every source after the results kept in build/. make do-top-STAGE runs a stage
# again whatever its note says.
TOP_STAGES := WORK=$(TOP_WORK) VIEWS=$(TOP_VIEWS) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	$(TOP_ROOT)/scripts/stage_dates.sh
TOP_MAKE := $(MAKE) --no-print-directory -f $(TOP_ROOT)/Makefile

.PHONY: top-synth top-views top-floorplan top-place top-cts top-grt top-route top-eco top-eco2 top-eco3 top-eco4 \
	top-final top-handoff top-image
.PHONY: do-top-synth do-top-floorplan do-top-place do-top-cts do-top-grt do-top-route do-top-eco do-top-eco2 \
	do-top-eco3 do-top-eco4 do-top-final do-top-handoff do-top-eco-droute

top-views:
	@for view in hlu_bank.lef hlu_bank_slow.lib hlu_bank_fast.lib; do \
		test -f $(TOP_VIEWS)/$$view || { echo "missing partition view $(TOP_VIEWS)/$$view"; exit 1; }; \
	done

top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco2 top-eco3 top-eco4 top-final \
		top-handoff: top-%: top-views
	$(TOP_STAGES) current hlu $* || $(TOP_MAKE) do-top-$*

# The partition is a black box with its LEF and Liberty views. Each stage runs from the saved database of the
# one before through the flow's do- targets, since its other targets go by dates.
do-top-synth: top-views
	$(TOP_STAGES) forget hlu synth
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	$(TOP_STAGES) record hlu synth

do-top-floorplan: top-synth
	$(TOP_STAGES) forget hlu floorplan
	$(TOP_ORFS) do-floorplan
	$(TOP_STAGES) record hlu floorplan

do-top-place: top-floorplan
	$(TOP_STAGES) forget hlu place
	$(TOP_ORFS) do-place
	$(TOP_STAGES) record hlu place

do-top-cts: top-place
	$(TOP_STAGES) forget hlu cts
	$(TOP_ORFS) do-cts
	$(TOP_STAGES) record hlu cts

# global route with the trunk balanced in its hook; repair and a full route, the trees balanced again on it, a
# last repair, and a full route again that keeps the balanced clock nets' guides (kept as 5_1_grt_guides.odb);
# then the clock gates with a late enable, a setup fix with a last full route (kept as 5_1_grt_fix.odb), and the
# partition LEF's obstructions as the top's own, each in a session of its own
do-top-grt: top-cts
	$(TOP_STAGES) forget hlu grt
	$(TOP_ORFS) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_balanced.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_route_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_route_rebalance.tcl RUN_LOG_NAME_STEM=5_1_grt_rebalance
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_route_touchup.tcl RUN_LOG_NAME_STEM=5_1_grt_touchup
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_touchup.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_route_clock_guides.tcl RUN_LOG_NAME_STEM=5_1_grt_clock_guides
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_guides.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_route_gates.tcl RUN_LOG_NAME_STEM=5_1_grt_gates
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_route_fix.tcl RUN_LOG_NAME_STEM=5_1_grt_fix
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_fix.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_views_obstruction.tcl \
		RUN_LOG_NAME_STEM=5_1_grt_views_obstruction
	$(TOP_STAGES) record hlu grt

# detailed route, with the routed database kept aside for the ECO
do-top-route: top-grt
	$(TOP_STAGES) forget hlu route
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(TOP_ROUTE_CORES) \
		DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ITERATIONS)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_pre_eco.odb
	$(TOP_STAGES) record hlu route

# timing ECO from the routed database kept aside, with its partition master made equal to the partition's LEF
# (5_route_eco_in.odb), writing 5_route.odb, kept aside as 5_route_eco1.odb
do-top-eco: top-route
	$(TOP_STAGES) forget hlu eco
	rm -f $(TOP_WORK)/reports/asap7/hlu/base/5_eco.rpt
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_views.tcl RUN_LOG_NAME_STEM=5_4_eco_views \
		HLU_ECO_VIEWS_IN=5_route_pre_eco.odb HLU_ECO_VIEWS_OUT=5_route_eco_in.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before \
		HLU_ECO_ODB=5_route_eco_in.odb HLU_ECO_SPEF=5_eco_before.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		NUM_CORES=$(TOP_ROUTE_CORES)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after \
		HLU_ECO_ODB=5_route.odb HLU_ECO_SPEF=5_eco_after.spef
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_eco1.odb
	$(TOP_STAGES) record hlu eco

# the first ECO's detailed route run again from the database with its guides, then its extraction, as at the
# end of do-top-eco; for a route that stopped
do-top-eco-droute:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_droute.tcl RUN_LOG_NAME_STEM=5_4_eco_droute \
		NUM_CORES=$(TOP_ROUTE_CORES) HLU_ECO_GUIDES=5_4_eco_guides.odb HLU_ECO_TAG=eco
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after \
		HLU_ECO_ODB=5_route.odb HLU_ECO_SPEF=5_eco_after.spef
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_eco1.odb
	$(TOP_STAGES) record hlu eco

# second timing ECO, from the first one's routed database and extraction, writing 5_route.odb, kept aside as
# 5_route_eco2.odb
do-top-eco2: top-eco
	$(TOP_STAGES) forget hlu eco2
	rm -f $(TOP_WORK)/reports/asap7/hlu/base/5_eco2.rpt
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco2.tcl RUN_LOG_NAME_STEM=5_4_eco2 \
		NUM_CORES=$(TOP_ROUTE_CORES) HLU_ECO_SPEF=5_eco_after.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco2_after \
		HLU_ECO_ODB=5_route.odb HLU_ECO_SPEF=5_eco2_after.spef HLU_ECO_REPORT=5_eco2.rpt
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_eco2.odb
	$(TOP_STAGES) record hlu eco2

# third timing ECO, from the second one's routed database and extraction, writing 5_route.odb, kept aside as
# 5_route_eco3.odb
do-top-eco3: top-eco2
	$(TOP_STAGES) forget hlu eco3
	rm -f $(TOP_WORK)/reports/asap7/hlu/base/5_eco3.rpt
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco3.tcl RUN_LOG_NAME_STEM=5_4_eco3 \
		NUM_CORES=$(TOP_ROUTE_CORES) HLU_ECO_SPEF=5_eco2_after.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco3_after \
		HLU_ECO_ODB=5_route.odb HLU_ECO_SPEF=5_eco3_after.spef HLU_ECO_REPORT=5_eco3.rpt
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_eco3.odb
	$(TOP_STAGES) record hlu eco3

# fourth timing ECO, the third's script and rules on the third's result, with slow drivers that have no larger
# cell given a buffer and only pins over HLU_ECO4_SLEW_LIST (ps) listed; replaces 5_route.odb. On top-e4, 3 pins
# were over 320 ps and 38 more over 280 ps; the nets that the stage does not touch keep their guides. Sign-off
# met setup and hold on top-e4 (run top-s6), so only paths that miss setup count as failing (no margin).
HLU_ECO4_SLEW_LIST ?= 300
do-top-eco4: top-eco3
	$(TOP_STAGES) forget hlu eco4
	rm -f $(TOP_WORK)/reports/asap7/hlu/base/5_eco4.rpt
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco3.tcl RUN_LOG_NAME_STEM=5_4_eco4 \
		NUM_CORES=$(TOP_ROUTE_CORES) HLU_ECO_SPEF=5_eco3_after.spef HLU_ECO_STAGE=eco4 HLU_ECO_WEAK_DRIVERS=1 \
		HLU_ECO3_SLEW_LIST=$(HLU_ECO4_SLEW_LIST) HLU_ECO_SETUP_MARGIN=0
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco4_after \
		HLU_ECO_ODB=5_route.odb HLU_ECO_SPEF=5_eco4_after.spef HLU_ECO_REPORT=5_eco4.rpt
	$(TOP_STAGES) record hlu eco4

# fill, extraction, final report and GDS
do-top-final: top-eco4
	$(TOP_STAGES) forget hlu final
	$(TOP_ORFS) do-final
	$(TOP_ORFS) do-gds
	$(TOP_STAGES) record hlu final

# hand-off of the routed top: the constraints of each sign-off mode, evaluated on the final database and its
# parasitics into plain SDC, and views one session a corner, characterised under the functional file less its
# driving cells; written and checked aside, then moved in together with the netlist and parasitics
TOP_HANDOFF := $(TOP_WORK)/handoff
TOP_HANDOFF_MODES := func shift

do-top-handoff: top-final
	$(TOP_STAGES) forget hlu handoff
	rm -rf $(TOP_HANDOFF).new
	mkdir -p $(TOP_HANDOFF).new
	for mode in $(TOP_HANDOFF_MODES); do \
		$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
			CORNERS='slow fast typical' HLU_HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb \
			HLU_HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef HLU_HANDOFF_MODE=$$mode \
			HLU_HANDOFF_SDC=$(TOP_ROOT)/flow/sdc/hlu.$$mode.sdc HLU_HANDOFF_OUT=$(TOP_HANDOFF).new/hlu.$$mode.sdc \
			|| exit 1; \
	done
	grep -v '^set_driving_cell' $(TOP_HANDOFF).new/hlu.func.sdc > $(TOP_RESULTS)/6_views.sdc
	ln -sf 6_final.odb $(TOP_RESULTS)/6_views.odb
	ln -sf 6_final.spef $(TOP_RESULTS)/6_views.spef
	for corner in slow fast typical; do \
		$(TOP_ORFS) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$$corner || exit 1; \
		mv $(TOP_RESULTS)/hlu_$$corner.lib $(TOP_HANDOFF).new/ || exit 1; \
	done
	mv $(TOP_RESULTS)/hlu.lef $(TOP_HANDOFF).new/
	HLU_VIEWS_NEW=$(TOP_HANDOFF).new $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/views_check.tcl \
		RUN_LOG_NAME_STEM=views_check
	cp $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_HANDOFF).new/
	rm -rf $(TOP_HANDOFF)
	mv $(TOP_HANDOFF).new $(TOP_HANDOFF)
	$(TOP_STAGES) record hlu handoff

top-image:
	cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen HLU_TOP_ODB=$(TOP_RESULTS)/3_place.odb \
		HLU_TOP_IMAGE=$(TOP_WORK)/hlu_placed.png \
		openroad -no_init -threads 6 -exit $(TOP_ROOT)/flow/scripts/top_image.tcl
