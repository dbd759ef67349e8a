export DESIGN_NAME = hlu_bank
export DESIGN_NICKNAME = hlu_bank
export PLATFORM = asap7

HLU_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HLU_FLOW := $(HLU_HOME)/flow

# synthesis
export VERILOG_FILES = $(HLU_HOME)/rtl/hlu_pkg.sv \
                       $(HLU_HOME)/rtl/hlu_hash_pkg.sv \
                       $(HLU_HOME)/rtl/hlu_icg.sv \
                       $(HLU_HOME)/rtl/hlu_sram.sv \
                       $(HLU_HOME)/rtl/hlu_tid_match.sv \
                       $(HLU_HOME)/rtl/hlu_tuple_match.sv \
                       $(HLU_HOME)/rtl/hlu_way_match.sv \
                       $(HLU_HOME)/rtl/hlu_bank_parity.sv \
                       $(HLU_HOME)/rtl/hlu_bank_way_select.sv \
                       $(HLU_HOME)/rtl/hlu_bank_write.sv \
                       $(HLU_HOME)/rtl/hlu_bank.sv
export SDC_FILE = $(HLU_FLOW)/sdc/hlu_bank.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
# the mapper sees one module at a time with the whole period ahead of it, so it trades the compare tree for area;
# the area script is the one that maps with a delay target, and a short target keeps every module mapped for delay
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 200
export ASAP7_USE_VT = LVT

# the SRAM has a typical view only, used at both corners
# the RVT buffers are read for the ports' driving cell alone, and are kept out of use
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
# the typical view serves only the top's sign-off, which wants one for every hardened block
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# floorplan
export PRE_FLOORPLAN_TCL = $(HLU_FLOW)/scripts/hlu_bank_outline.tcl
export FOOTPRINT_TCL = $(HLU_FLOW)/scripts/hlu_bank_pins.tcl
export HLU_BANK_PIN_TABLE = $(HLU_FLOW)/pins/hlu_bank_pins.csv
export POST_FLOORPLAN_TCL = $(HLU_FLOW)/scripts/hlu_bank_scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HLU_FLOW)/scripts/hlu_bank_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(HLU_FLOW)/scripts/hlu_bank_pdn.tcl
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HLU_FLOW)/scripts/hlu_bank_spares.tcl
export PRE_GLOBAL_PLACE_TCL = $(HLU_FLOW)/scripts/hlu_bank_reserve.tcl
export POST_GLOBAL_PLACE_TCL = $(HLU_FLOW)/scripts/hlu_bank_scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(HLU_FLOW)/scripts/hlu_bank_place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(HLU_FLOW)/scripts/hlu_bank_pre_cts.tcl
export POST_CTS_TCL = $(HLU_FLOW)/scripts/hlu_bank_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# hold in a block reads 4 to 6 ps worse in flat timing than alone, and after routing, extraction read up to
# 5 ps less hold and 3 ps less setup than the global-route estimate
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10
# extraction read up to 37% more slew than the global-route estimate on a long scan hop (239 to 329 ps), so
# repair aims at 70% of the limit
export SLEW_MARGIN = 30

# routing
# the SRAM inputs get a larger hold margin for the repair after global routing alone
export PRE_GLOBAL_ROUTE_TCL = $(HLU_FLOW)/scripts/hlu_bank_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(HLU_FLOW)/scripts/hlu_bank_post_grt.tcl

# constraints for the hooks, since the flow drops SDC_FILE after synthesis
export HLU_BANK_SDC = $(SDC_FILE)
