export DESIGN_NAME = hlu
export DESIGN_NICKNAME = hlu
export PLATFORM = asap7

HLU_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HLU_FLOW := $(HLU_HOME)/flow
export HLU_BANK_VIEWS ?= $(HLU_HOME)/build/hlu_bank/views

# synthesis: the partition is a black box resolved by its Liberty view, so its own module and the
# SRAM wrapper inside it stay out
export VERILOG_FILES = $(HLU_HOME)/rtl/hlu_pkg.sv \
                       $(HLU_HOME)/rtl/hlu_hash_pkg.sv \
                       $(filter-out %/hlu_pkg.sv %/hlu_hash_pkg.sv %/hlu_bank.sv %/hlu_sram.sv, \
                         $(sort $(wildcard $(HLU_HOME)/rtl/hlu*.sv)))
export SDC_FILE = $(HLU_FLOW)/sdc/hlu.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CORNER = WC

# LVT first gives the flops and clock buffers; RVT also holds the port drivers that the constraints name
export ASAP7_USE_VT = LVT RVT SLVT

# partition views at both corners
export ADDITIONAL_LEFS = $(HLU_BANK_VIEWS)/hlu_bank.lef
export ADDITIONAL_LIBS = $(HLU_BANK_VIEWS)/hlu_bank_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(HLU_BANK_VIEWS)/hlu_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(HLU_BANK_VIEWS)/hlu_bank_fast.lib
# the typical view serves only the hand-off views; RVT holds the ports' driving cell
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(HLU_BANK_VIEWS)/hlu_bank_typical.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# floorplan
export PRE_FLOORPLAN_TCL = $(HLU_FLOW)/scripts/top_outline.tcl
export FOOTPRINT_TCL = $(HLU_FLOW)/scripts/top_pins.tcl
export HLU_PIN_TABLE = $(HLU_FLOW)/pins/hlu_pins.csv
export POST_FLOORPLAN_TCL = $(HLU_FLOW)/scripts/top_scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HLU_FLOW)/scripts/top_partitions.tcl
export POST_MACRO_PLACE_TCL = $(HLU_FLOW)/scripts/top_regions.tcl
# rows stop 6 um from a partition's sides, so the channels of under 12 um hold no cells
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(HLU_FLOW)/scripts/top_pdn.tcl
export POST_PDN_TCL = $(HLU_FLOW)/scripts/top_bumps.tcl
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.40
# global placement is not timing driven: its repair stopped in the rebuffering of the res_ready port buffer
# (RSZ-2008, wire step options empty), kept or virtual alike; the regions place the timing-critical logic,
# and the design is repaired after legalisation
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HLU_FLOW)/scripts/top_spares.tcl
export POST_GLOBAL_PLACE_TCL = $(HLU_FLOW)/scripts/top_scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(HLU_FLOW)/scripts/top_regions_release.tcl
export POST_DETAIL_PLACE_TCL = $(HLU_FLOW)/scripts/top_place_repair.tcl
export HOLD_SLACK_MARGIN = 10

# clock tree: the band's register tree by the builder, the partitions' trunk by the hooks, and repair
# with the tree in place, since the port budgets follow it
export PRE_CTS_TCL = $(HLU_FLOW)/scripts/top_pre_cts.tcl
export POST_CTS_TCL = $(HLU_FLOW)/scripts/top_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# leaf clusters of at most 20 registers within 50 um, and clock gates in groups of 8 within 50 um: with the
# builder's own clustering a leaf net ran 180 ps to the control unit's registers at the west end, and gates
# were grouped across 425 um, which clocked those registers 270 ps after the band's mean
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 50

# constraints for the hooks, since the flow drops SDC_FILE after synthesis; the loop's limit is applied again
# once the scan swap has replaced the registers that it names
export HLU_TOP_SDC = $(SDC_FILE)
export HLU_LOOP_SDC = $(HLU_FLOW)/sdc/hlu.loop.sdc

# global route: layer capacities set here, where the placer does not see them; the band tree and the partition
# trunk are balanced again in the post-route hook, and the repair of make top-grt takes the place of the flow's own
export PRE_GLOBAL_ROUTE_TCL = $(HLU_FLOW)/scripts/top_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(HLU_FLOW)/scripts/top_route_balance.tcl
export SKIP_INCREMENTAL_REPAIR = 1
# Repair on global-route parasitics runs in the post-route hook. Without it, the routes left 4,650 pins over
# their slew limit where placement estimates had shown few. Every repair keeps a slew margin, since the
# partition's extraction read up to 14% more slew than its global route, and the ECO stage on the routed
# database repairs again with extracted parasitics.
export SLEW_MARGIN = 15
export HLU_ECO_SLEW_MARGIN = 15
export HLU_ECO_SETUP_MARGIN = 5
export HLU_ECO_HOLD_MARGIN = 10
export HLU_ECO_DRT_END_ITERATION = 64
# the second ECO (top_eco2.tcl), all in ps at the slow corner: a leaf with a clock pin over the first limit is
# resized or split, a net with a pin over the second is looked at, and its driver is resized when its own output
# is slower than the third
export HLU_ECO_CLOCK_SLEW = 55
export HLU_ECO2_SLEW_LIST = 250
export HLU_ECO2_DRIVER_SLEW = 170
# how the second ECO's touched nets take their guides: incremental (global_route -end_incremental) or plain (a
# plain global_route, which routes the nets left without wires and takes the others' wires as obstructions). On
# top-e2's database the incremental route of the second ECO's 6,619 touched nets, most of them in the crowded
# strip along the partitions, was still in its maze routing after 1 h 50 min on one thread; the plain route of
# the same nets took 6 min 41 s, with no overflow.
export HLU_ECO2_ROUTE ?= plain
# the first ECO's route of its touched nets the same way: on top-r7's routed database the incremental route of the
# 3,754 nets that the first ECO touched was still running after 1 h 52 min on one thread, and was stopped
export HLU_ECO_ROUTE ?= plain
# the third ECO (top_eco3.tcl): a net with a cell pin over the first limit (ps, slow corner) is looked at; its
# slow pins take a buffer halfway when they lie more than the second distance (um) from the driver; a buffer or
# inverter on a failing path slower than the third (ps) is resized; the touched nets take guides by the fourth
# way and the global route's further arguments. The repeaters of the key broadcast and write bus stand 100 to
# 120 um apart; in a trial on top-e3's database such nets, routed again among the others' wires, took guides
# of about their half-perimeter, which reads under the limit, and a buffer more on those chains would cost
# setup on paths with little margin, so only slow pins further away are split off.
export HLU_ECO3_SLEW_LIST = 280
export HLU_ECO3_SPLIT_DISTANCE = 120
export HLU_ECO3_STAGE_DELAY = 80
export HLU_ECO3_ROUTE ?= plain
export HLU_ECO3_GRT_ARGS ?= -critical_nets_percentage 100 -resistance_aware

# final: the partition's own GDS is merged into the top's
export ADDITIONAL_GDS = $(HLU_HOME)/build/hlu_bank/results/asap7/hlu_bank/base/6_final.gds

# final report: M8 and M9 carry the grid
export PRE_FINAL_REPORT_TCL = $(HLU_FLOW)/scripts/top_layer_rc.tcl
