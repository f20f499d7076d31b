export PLATFORM = asap7
export DESIGN_NAME = te_top
export DESIGN_NICKNAME = te_top
export SKIP_REPORT_METRICS = 1

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/*.sv))
export SDC_FILE = $(PROJECT)/constraints/te_top_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# te_part is hardened on its own and enters the top as a macro. Its views
# are given from the floorplan on, so that synthesis of the top does not wait
# for the partition.
export SYNTH_BLACKBOXES = te_part

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
# The register files stand inside te_part only. Their views are read so that
# the partition's own modules, which slang elaborates with the rest of the
# sources, find them.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
ifneq ($(PART_VIEWS),)
export ADDITIONAL_LEFS += $(PART_VIEWS)/te_part.lef
export PART_SLOW_LIB = $(PART_VIEWS)/te_part_slow.lib
export PART_FAST_LIB = $(PART_VIEWS)/te_part_fast.lib
endif
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_FAST_LIB)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# Across: four partitions of 80.08 um, four 10 um channels, a 103.5 um
# central block for the two pairs of staging banks and 1.08 um margins. Up:
# 2.5 times less.
export DIE_AREA = 0 0 466 186.4
export CORE_AREA = 1.08 1.08 464.92 185.32
export PLACE_SITE = asap7sc7p5t
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/te_top/floorplan.tcl
export PDN_TCL = $(PROJECT)/flow/te_top/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT)/flow/te_top/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/te_top/place_post.tcl
export POST_RESIZE_TCL = $(PROJECT)/flow/scripts/connect_supplies.tcl
export SCAN_CHAINS = enc_clk=16,17
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
