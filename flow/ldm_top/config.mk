export DESIGN_NAME = ldm_top
export PLATFORM = ihp-sg13g2

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# corners and macro views
export CORNERS = slow fast
export SRAM_MACRO = RM_IHPSG13_1P_256x32_c2_bm_bist
export CHANNEL_VIEWS ?= $(project)/build/ldm_channel/views
export ADDITIONAL_LEFS = $(CHANNEL_VIEWS)/ldm_channel.lef $(sram)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_SLOW_LIBS = $(CHANNEL_VIEWS)/ldm_channel_slow.lib $(sram)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(CHANNEL_VIEWS)/ldm_channel_fast.lib $(sram)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(CHANNEL_VIEWS)/ldm_channel_typ.lib $(sram)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# synthesis
# The partition's files are left out, because slang rejects their macros and submodules even in a
# black box. Only the shared package and clock gate wrapper stay.
shared_rtl = rtl/ldm_pkg.sv rtl/ldm_clock_gate.sv
top_rtl := $(shell python3 -c 'import json, sys; load = lambda n: json.load(open(n))["files"]; own = set(load(sys.argv[2])) - set(sys.argv[3:]); print(" ".join(f for f in load(sys.argv[1]) if f not in own))' $(project)/designs/ldm_top.json $(project)/designs/ldm_channel.json $(shared_rtl))
export VERILOG_FILES ?= $(addprefix $(project)/,$(top_rtl))
export SDC_FILE = $(project)/constraints/ldm_top.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = ldm_channel
export CLOCK_PERIOD_NS = 11.574
export ABC_CLOCK_PERIOD_IN_PS = 11574
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Flops without Q_N are kept out of synthesis, so that every register has sg13g2_sdfrbp_1 as its scan twin.
export DONT_USE_CELLS += sg13g2_dfrbpq_1 sg13g2_dfrbpq_2

# floorplan
export CHANNEL_EDGE = 20
export CHANNEL_SPACING = 40
export NORTH_BAND = 20
export MACRO_HALO = 20 5
export MACRO_ORIENTATIONS = ldm_channel:R0 RM_IHPSG13_1P_256x32_c2_bm_bist:MX
export PIN_SIDES = north:cell* south:*
# The reorder srams stand in a row at the strip centre (row), as a pair under each outer channel
# (pairs), or as two pairs SRAM_PAIR_GAP apart about the centre (inner). After the tree the first
# global route overflowed by 431 with inner and by 4,118 with pairs (run T9).
export SRAM_ARRANGEMENT = inner
export SRAM_PAIR_GAP = 900
# width of each south port window, in um, or 0 to leave the ports free along the south edge
export PORT_WINDOW = 800
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# scan
export SCAN_FLOP_CELLS = sg13g2_sdfrbp_1 sg13g2_sdfrbp_2

# placement
# The strip is sized for 43% when finished, below the specification's 54%, because only Metal3 and
# Metal5 run along the strip above the sram row. Placed at 44% to 54% the first global route
# overflowed by 630 to 8,627 (run T4). TREE_AND_REPAIR_PCT is run T3's growth from synthesis to the
# final database.
export UTILIZATION_PCT = 43
export STRIP_BELOW = ldm_channel
export TREE_AND_REPAIR_PCT = 28

# The placed top is checked against the finished target less this margin, since the tree and the hold
# buffers add about 9% of its area after placement (run T5).
export UTILIZATION_MARGIN_PCT = 6
export PLACE_DENSITY = 0.62
# channel regions under the partition pins, width in um
export STRIP_REGIONS = 0

# clock tree
# The lags are the mean flat arrivals of run T11 after its ECO less their estimate at the tree stage,
# at the partition pins and at the top's own sinks. Run T3's 0.37 and 0.21 ns left the top's sinks
# half a nanosecond behind the partitions.
export CLOCK_INSERTION_NS = 4.6
export HTREE_ROUTED_LAG_NS = 0.47
export TOP_TREE_ROUTED_LAG_NS = 0.83

# routing
# Metal3 is derated little, because across the reorder SRAM row only Metal5 is left for wires along
# the strip.
export ROUTE_ADJUSTMENTS = Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.05 TopMetal1 0.1
export DETAILED_ROUTE_THREADS = 8
export ROUTE_OVERFLOW_LIMIT = 5000

# extraction for routed timing, as sign-off extracts
export EXTRACTION_CUT_OHMS = Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2
export EXTRACTION_CAP_SCALE = slow 1.12 fast 0.88

# ECO on the routed database
# The ECO reads the same extraction as sign-off, so its margins only cover the reroute of the nets it
# changes.
export ECO_SETUP_MARGIN = 0.2
export ECO_HOLD_MARGIN = 0.1
