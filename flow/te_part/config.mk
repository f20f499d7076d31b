export PLATFORM = asap7
export DESIGN_NAME = te_part
export DESIGN_NICKNAME = te_part
export SKIP_REPORT_METRICS = 1

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/*.sv))
export SDC_FILE = $(PROJECT)/constraints/te_part_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
-include $(WORK_HOME)/core.mk
export PLACE_SITE = asap7sc7p5t
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/te_part/macros.tcl
export PDN_TCL = $(PROJECT)/flow/te_part/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT)/flow/te_part/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT)/flow/scripts/connect_supplies.tcl
export SCAN_CHAINS = hart_clk=0 enc_clk=1,2,3
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
