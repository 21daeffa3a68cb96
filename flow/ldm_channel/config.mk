export DESIGN_NAME = ldm_channel
export PLATFORM = ihp-sg13g2

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# corners and macro views
export CORNERS = slow fast
export SRAM_MACRO = RM_IHPSG13_1P_2048x64_c2_bm_bist
export ADDITIONAL_LEFS = $(sram)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_SLOW_LIBS = $(sram)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(sram)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(sram)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
# slang leaves the macro a black box only when its Liberty is named here.
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# synthesis
export VERILOG_FILES = $(addprefix $(project)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(project)/designs/ldm_channel.json))
export SDC_FILE = $(project)/constraints/ldm_channel.func.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 11574
export ABC_AREA = 1

# Flops without Q_N are kept out of synthesis, so that every register has sg13g2_sdfrbp_1 as its scan twin.
export DONT_USE_CELLS += sg13g2_dfrbpq_1 sg13g2_dfrbpq_2

# floorplan
export REMOVE_ABC_BUFFERS = 1
export UTILIZATION_PCT = 52
# Run P10 finished with 8.3% more cell area than its synthesized cells with scan flops. The outline is
# held to 52% of the finished area.
export TREE_AND_REPAIR_PCT = 7.5
export MACRO_CHANNEL = 100
export CORE_MARGIN = 10.08 3.78
export MACRO_HALO = 10 20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# floorplan targets of the placed partition
export UTILIZATION_MARGIN_PCT = 10
export MACRO_ORIENTATIONS = north:R0 south:MX
export PIN_SIDES = north:cell_* south:*

# scan
export SCAN_FLOP_CELLS = sg13g2_sdfrbp_1 sg13g2_sdfrbp_2

# placement
export PLACE_DENSITY = 0.60

# extraction for routed timing, as sign-off extracts
export EXTRACTION_CUT_OHMS = Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2
export EXTRACTION_CAP_SCALE = slow 1.12 fast 0.88

# ECO on the routed database
# The ECO reads the same extraction as sign-off, so its margins only cover the reroute of the nets it
# changes.
export ECO_SETUP_MARGIN = 0.2
export ECO_HOLD_MARGIN = 0.05

# clock tree
export LEAF_BALANCE_TOLERANCE_NS = 0.06
