NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# inputs from sign-off and the final stage
own_checks := build/own_checks
own_cases := $(own_checks)/cases
SIGNOFF_OUT ?= build/signoff
LATENCY_VIEWS ?= build/ldm_channel/views
CHANNEL_FINAL_ODB ?= build/ldm_channel/final/6_final.odb
TOP_FINAL_ODB ?= build/ldm_top/final/6_final.odb

own_sta = sta -no_init -no_splash -threads $(NUM_CORES) -exit
own_openroad = openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: flat-timing hold-area own-checks-cases

# flat timing, insertion and skew, and the latency model, in one session of both levels
flat-timing:
	@mkdir -p $(own_checks)
	@SIGNOFF_BUILD=$(SIGNOFF_OUT) LATENCY_MODELS=$(LATENCY_VIEWS) OUT=$(own_checks) \
	  $(own_sta) scripts/flat_timing.tcl > $(own_checks)/flat_timing.log 2>&1; \
	  status=$$?; cat $(own_checks)/flat_timing.log; exit $$status

# hold cells against standard-cell area, each level on its final database
hold-area:
	@mkdir -p $(own_checks)
	@status=0; \
	for entry in ldm_channel:$(CHANNEL_FINAL_ODB) ldm_top:$(TOP_FINAL_ODB); do \
	  level=$${entry%%:*}; \
	  LEVEL=$$level ODB=$${entry#*:} $(own_openroad) scripts/hold_area.tcl \
	    > $(own_checks)/hold_area_$$level.log 2>&1 || status=1; \
	  cat $(own_checks)/hold_area_$$level.log; \
	done; \
	exit $$status

# bad inputs for flat-timing and hold-area
own-checks-cases:
	@rm -rf $(own_cases)
	@mkdir -p $(own_cases)/no_parasitics
	@if SIGNOFF_BUILD=$(SIGNOFF_OUT) TOP_PARASITICS=$(own_cases)/no_parasitics LATENCY_MODELS=$(LATENCY_VIEWS) \
	    OUT=$(own_cases)/no_parasitics $(own_sta) scripts/flat_timing.tcl > $(own_cases)/no_parasitics.log 2>&1; then \
	  echo "flat_timing passed a top without parasitics"; exit 1; fi
	grep "FAIL missing $(own_cases)/no_parasitics/slow_1p08V_125C.spef" $(own_cases)/no_parasitics.log
	MODELS=$(LATENCY_VIEWS) CASE_MODELS=$(own_cases)/shifted_views tclsh tests/cases/own_checks/shifted_latency.tcl
	@if DESIGN=ldm_channel INSTANCES= TOP_NETLIST=$(SIGNOFF_OUT)/ldm_channel/layout/final.v \
	    TOP_PARASITICS=$(SIGNOFF_OUT)/ldm_channel/parasitics LATENCY_MODELS=$(own_cases)/shifted_views \
	    OUT=$(own_cases)/shifted_latency $(own_sta) scripts/flat_timing.tcl > $(own_cases)/shifted_latency.log 2>&1; then \
	  echo "flat_timing passed a latency model 0.2 ns early"; exit 1; fi
	grep "FAIL latency model at ldm_channel, slow: min" $(own_cases)/shifted_latency.log
	grep "FAIL latency model at ldm_channel, slow: max" $(own_cases)/shifted_latency.log
	@if grep "FAIL latency model at ldm_channel, \(typ\|fast\)" $(own_cases)/shifted_latency.log; then \
	  echo "flat_timing failed a latency model that was left as it is"; exit 1; fi
	@if LEVEL=ldm_channel ODB=$(own_cases)/absent.odb $(own_openroad) scripts/hold_area.tcl \
	    > $(own_cases)/absent_odb.log 2>&1; then \
	  echo "hold_area passed a missing database"; exit 1; fi
	grep "FAIL missing $(own_cases)/absent.odb" $(own_cases)/absent_odb.log
	@if LEVEL=ldm_channel ODB=$(CHANNEL_FINAL_ODB) HOLD_NAMES='*' $(own_openroad) scripts/hold_area.tcl \
	    > $(own_cases)/every_cell.log 2>&1; then \
	  echo "hold_area passed a database of hold cells"; exit 1; fi
	grep "FAIL hold cells take 100.00%" $(own_cases)/every_cell.log
