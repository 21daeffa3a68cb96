top_build := build/ldm_top
top_config := flow/ldm_top/config.mk
top_rtl := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ldm_top.json"))["files"]))')
top_synth := $(top_build)/synth/1_2_yosys.v

# partition views, from the partition's own flow
TOP_VIEWS ?= build/ldm_channel/views
top_views := $(addprefix $(TOP_VIEWS)/ldm_channel,.lef _slow.lib _typ.lib _fast.lib)
top_common := flow/ldm_top/setup.tcl $(top_config) constraints/ldm_top.func.sdc $(top_views)

# stage environment
top_settings := $(shell sed -n 's/^export \([A-Z_]*\) = \([^$$]*\)$$/\1="\2"/p' $(top_config))
# ROUTE_THREADS on make's command line replaces the detailed router's thread count of the settings.
top_openroad = env $(top_settings) $(if $(ROUTE_THREADS),DETAILED_ROUTE_THREADS=$(ROUTE_THREADS)) \
  TOP_BUILD=$(top_build) CHANNEL_VIEWS=$(TOP_VIEWS) openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: top-synth top-floorplan top-scan top-grid top-place top-cts top-route top-eco top-closure top-timing-eco top-margin top-insertion top-final top-gds top-check top-clean

top-synth: $(top_synth)
top-floorplan: $(top_build)/floorplan.odb
top-scan: $(top_build)/scan.odb
top-grid: $(top_build)/pdn.odb
top-place: $(top_build)/place.odb
top-cts: $(top_build)/cts.odb
top-route: $(top_build)/route.odb
top-eco: $(top_build)/eco.odb
top-closure: $(top_build)/closure.odb
top-timing-eco: $(top_build)/timing_eco.odb
top-margin: $(top_build)/margin.odb
top-insertion: $(top_build)/insertion.odb
top-final: $(top_build)/final/6_final.odb
top-gds: $(top_build)/final/6_final.gds

# content hashes
NUM_CORES ?= 4

.PHONY: FORCE
FORCE:

define top_hash
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis, with the partition as a black box
$(top_build)/synth.hash: $(top_config) constraints/ldm_top.func.sdc designs/ldm_top.json designs/ldm_channel.json \
    $(top_rtl) $(top_views) FORCE
	$(top_hash)

$(top_synth): $(top_build)/synth.hash
	rm -rf $(top_build)/synth
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(top_config) NUM_CORES=$(NUM_CORES) \
	  CHANNEL_VIEWS=$(abspath $(TOP_VIEWS)) RESULTS_DIR=$(CURDIR)/$(top_build)/synth \
	  LOG_DIR=$(CURDIR)/$(top_build)/synth/logs REPORTS_DIR=$(CURDIR)/$(top_build)/synth/reports \
	  OBJECTS_DIR=$(CURDIR)/$(top_build)/synth/objects \
	  do-yosys-canonicalize do-yosys > $(top_build)/synth.log 2>&1 || { tail -20 $(top_build)/synth.log; exit 1; }

# own stages
$(top_build)/floorplan.hash: flow/ldm_top/floorplan.tcl $(top_common) $(top_synth) FORCE
	$(top_hash)

$(top_build)/scan.hash: flow/ldm_top/scan.tcl $(top_common) $(top_build)/floorplan.odb FORCE
	$(top_hash)

$(top_build)/pdn.hash: flow/ldm_top/pdn.tcl $(top_common) $(top_build)/scan.odb FORCE
	$(top_hash)

$(top_build)/place.hash: flow/ldm_top/place.tcl flow/scan_stitch.tcl $(top_common) $(top_build)/pdn.odb FORCE
	$(top_hash)

# clock tree against the partition's latency model
top_latency := $(addprefix $(TOP_VIEWS)/ldm_channel_latency_,slow.txt fast.txt)

$(top_build)/cts.hash: flow/ldm_top/cts.tcl flow/clock_procs.tcl $(top_common) $(top_latency) $(top_build)/place.odb FORCE
	$(top_hash)

$(top_build)/%.odb: $(top_build)/%.hash
	@echo openroad flow/ldm_top/$*.tcl
	@$(top_openroad) flow/ldm_top/$*.tcl > $(top_build)/$*.log 2>&1 || { tail -20 $(top_build)/$*.log; exit 1; }

# routing, final database and GDS
$(top_build)/route.hash: flow/ldm_top/route.tcl flow/layout_procs.tcl flow/ldm_top/route_procs.tcl $(top_common) $(top_build)/cts.odb FORCE
	$(top_hash)

# ECO on the routed database, in both modes
top_route_parasitics := $(addprefix $(top_build)/route_,slow.spef fast.spef)
$(top_route_parasitics): $(top_build)/route.odb ;

$(top_build)/eco.hash: flow/ldm_top/eco.tcl flow/ldm_top/open_nets.tcl flow/clock_procs.tcl flow/layout_procs.tcl flow/ldm_top/route_procs.tcl constraints/ldm_top.shift.sdc \
    $(top_latency) $(top_common) $(top_build)/route.odb $(top_route_parasitics) FORCE
	$(top_hash)

# A closure pass repairs what the ECO's reroute left, on the ECO's own extraction.
top_eco_parasitics := $(addprefix $(top_build)/eco_,slow.spef fast.spef)
$(top_eco_parasitics): $(top_build)/eco.odb ;

$(top_build)/closure.hash: flow/ldm_top/closure.tcl flow/ldm_top/open_nets.tcl flow/clock_procs.tcl flow/layout_procs.tcl flow/ldm_top/route_procs.tcl \
    $(top_common) $(top_build)/eco.odb $(top_eco_parasitics) FORCE
	$(top_hash)

# A timing ECO repairs what the closure pass left, on the closure pass's own extraction.
top_closure_parasitics := $(addprefix $(top_build)/closure_,slow.spef fast.spef)
$(top_closure_parasitics): $(top_build)/closure.odb ;

$(top_build)/timing_eco.hash: flow/ldm_top/timing_eco.tcl flow/ldm_top/open_nets.tcl flow/clock_procs.tcl flow/layout_procs.tcl \
    flow/ldm_top/route_procs.tcl constraints/ldm_top.shift.sdc $(top_common) $(top_build)/closure.odb $(top_closure_parasitics) FORCE
	$(top_hash)

# A margin pass repairs pins near their slew and capacitance limits on the timing ECO's own extraction.
top_timing_eco_parasitics := $(addprefix $(top_build)/timing_eco_,slow.spef fast.spef)
$(top_timing_eco_parasitics): $(top_build)/timing_eco.odb ;

$(top_build)/margin.hash: flow/ldm_top/margin.tcl flow/ldm_top/open_nets.tcl flow/clock_procs.tcl flow/layout_procs.tcl flow/ldm_top/route_procs.tcl \
    constraints/ldm_top.shift.sdc $(top_common) $(top_build)/timing_eco.odb $(top_timing_eco_parasitics) FORCE
	$(top_hash)

# An insertion pass takes padding and root buffers out of the late side of the tree, on the margin
# pass's own extraction.
top_margin_parasitics := $(addprefix $(top_build)/margin_,slow.spef fast.spef)
$(top_margin_parasitics): $(top_build)/margin.odb ;

$(top_build)/insertion.hash: flow/ldm_top/insertion.tcl flow/ldm_top/open_nets.tcl flow/clock_procs.tcl flow/layout_procs.tcl \
    flow/ldm_top/route_procs.tcl constraints/ldm_top.shift.sdc $(top_common) $(top_latency) $(top_build)/margin.odb \
    $(top_margin_parasitics) FORCE
	$(top_hash)

$(top_build)/final.hash: flow/ldm_top/final.tcl flow/layout_procs.tcl $(top_common) $(top_build)/insertion.odb FORCE
	$(top_hash)

$(top_build)/final/6_final.odb: $(top_build)/final.hash
	@echo openroad flow/ldm_top/final.tcl
	@$(top_openroad) flow/ldm_top/final.tcl > $(top_build)/final.log 2>&1 || { tail -20 $(top_build)/final.log; exit 1; }

# The partition GDS is read here but never built. Its content goes into the hash, so that a new
# partition layout streams the top again.
top_partition_gds := build/ldm_channel/final/6_final.gds

$(top_build)/gds.hash: $(top_build)/final/6_final.odb $(TOP_VIEWS)/ldm_channel.lef flow/stream.mk FORCE
	@test -s $(top_partition_gds) || { echo "$(top_partition_gds) is missing: the routed partition comes first (make channel-gds)"; exit 1; }
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) $(top_partition_gds) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(top_build)/final/6_final.gds: $(top_build)/gds.hash
	$(call stream_gds,ldm_top,$(top_build)/final,$(kit_srams)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(abspath $(TOP_VIEWS))/ldm_channel.lef,$(kit_srams)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $(top_partition_gds))

# floorplan and scan targets of the placed top
top-check: $(top_build)/place.odb
	LEVEL=ldm_top ODB=$< openroad -no_init -exit scripts/check_floorplan.tcl

top-clean:
	rm -rf $(top_build)
