channel_build := build/ldm_channel
channel_config := flow/ldm_channel/config.mk
channel_rtl := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ldm_channel.json"))["files"]))')
channel_synth := $(channel_build)/synth/1_2_yosys.v $(channel_build)/synth/1_synth.odb
channel_common := flow/ldm_channel/setup.tcl $(channel_config) constraints/ldm_channel.func.sdc
channel_views := $(addprefix $(channel_build)/views/ldm_channel,.lef _slow.lib _typ.lib _fast.lib _latency_slow.txt _latency_typ.txt _latency_fast.txt)
channel_early_views := $(addprefix $(channel_build)/early_views/ldm_channel,.lef _slow.lib _typ.lib _fast.lib)

# stage environment
# Only the plain settings of config.mk reach the OpenROAD stages. Lines that need make to expand them
# serve the ORFS synthesis alone.
channel_settings := $(shell sed -n 's/^export \([A-Z_]*\) = \([^$$]*\)$$/\1="\2"/p' $(channel_config))
channel_openroad = env $(channel_settings) CHANNEL_BUILD=$(channel_build) openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: channel-synth channel-floorplan channel-scan channel-grid channel-place channel-abstract \
  channel-early-views channel-check channel-check-cases channel-clean

channel-synth: $(channel_synth)
channel-floorplan: $(channel_build)/floorplan.odb
channel-scan: $(channel_build)/scan.odb
channel-grid: $(channel_build)/pdn.odb
channel-place: $(channel_build)/place.odb
channel-abstract: $(channel_views)
channel-early-views: $(channel_early_views)

# content hashes
# The hash file is replaced only when it differs, so that touching an input alone reruns nothing.
define channel_hash
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
$(channel_build)/synth.hash: $(channel_config) constraints/ldm_channel.func.sdc designs/ldm_channel.json $(channel_rtl) FORCE
	$(channel_hash)

$(channel_synth) &: $(channel_build)/synth.hash
	rm -rf $(channel_build)/synth
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(channel_config) NUM_CORES=$(NUM_CORES) \
	  RESULTS_DIR=$(CURDIR)/$(channel_build)/synth LOG_DIR=$(CURDIR)/$(channel_build)/synth/logs \
	  REPORTS_DIR=$(CURDIR)/$(channel_build)/synth/reports OBJECTS_DIR=$(CURDIR)/$(channel_build)/synth/objects \
	  synth > $(channel_build)/synth.log 2>&1 || { tail -20 $(channel_build)/synth.log; exit 1; }

# own stages
$(channel_build)/floorplan.hash: flow/ldm_channel/floorplan.tcl $(channel_common) $(channel_synth) FORCE
	$(channel_hash)

$(channel_build)/scan.hash: flow/ldm_channel/scan.tcl $(channel_common) $(channel_build)/floorplan.odb FORCE
	$(channel_hash)

$(channel_build)/pdn.hash: flow/ldm_channel/pdn.tcl $(channel_common) $(channel_build)/scan.odb FORCE
	$(channel_hash)

$(channel_build)/place.hash: flow/ldm_channel/place.tcl flow/scan_stitch.tcl $(channel_common) $(channel_build)/pdn.odb FORCE
	$(channel_hash)

$(channel_build)/%.odb: $(channel_build)/%.hash
	@echo openroad flow/ldm_channel/$*.tcl
	@$(channel_openroad) flow/ldm_channel/$*.tcl > $(channel_build)/$*.log 2>&1 || { tail -20 $(channel_build)/$*.log; exit 1; }

# views for the top, one corner per session
$(channel_build)/abstract.hash: flow/ldm_channel/abstract.tcl constraints/ldm_channel.func.sdc \
    $(channel_build)/final/6_final.odb FORCE
	$(channel_hash)

$(channel_views) &: $(channel_build)/abstract.hash
	@for corner in slow typ fast; do \
	  echo openroad flow/ldm_channel/abstract.tcl $$corner; \
	  VIEW_CORNER=$$corner $(channel_openroad) flow/ldm_channel/abstract.tcl > $(channel_build)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(channel_build)/abstract_$$corner.log; exit 1; }; \
	done

# early views from the placed partition, for CI

$(channel_build)/early_views.hash: flow/ldm_channel/early_views.tcl $(channel_config) constraints/ldm_channel.func.sdc \
    $(channel_build)/place.odb FORCE
	$(channel_hash)

$(channel_early_views) &: $(channel_build)/early_views.hash
	@for corner in slow typ fast; do \
	  echo openroad flow/ldm_channel/early_views.tcl $$corner; \
	  VIEW_CORNER=$$corner $(channel_openroad) flow/ldm_channel/early_views.tcl > $(channel_build)/early_views_$$corner.log 2>&1 \
	    || { tail -20 $(channel_build)/early_views_$$corner.log; exit 1; }; \
	done

# floorplan and scan targets of the placed partition
channel-check: $(channel_build)/place.odb
	LEVEL=ldm_channel ODB=$< openroad -no_init -exit scripts/check_floorplan.tcl

# bad inputs for the floorplan check
channel-check-cases: $(channel_build)/place.odb
	@mkdir -p $(channel_build)/cases
	ODB=$< CASE_ODB=$(channel_build)/cases/turned_macro.odb openroad -no_init -exit \
	  tests/cases/check_floorplan/turned_macro.tcl > $(channel_build)/cases/turned_macro.log 2>&1
	@if LEVEL=ldm_channel ODB=$(channel_build)/cases/turned_macro.odb openroad -no_init -exit \
	    scripts/check_floorplan.tcl > $(channel_build)/cases/turned_macro.check 2>&1; then \
	  echo "check_floorplan passed a turned macro"; exit 1; fi
	grep "FAIL macro .* is MX, not R0" $(channel_build)/cases/turned_macro.check
	@if LEVEL=ldm_channel ODB=$< SETTINGS="$(channel_config) tests/cases/check_floorplan/wrong_period.mk" \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(channel_build)/cases/wrong_period.check 2>&1; then \
	  echo "check_floorplan passed a wrong clock period"; exit 1; fi
	grep "FAIL clock period" $(channel_build)/cases/wrong_period.check

channel-clean:
	rm -rf $(channel_build)

# clock tree and routing
.PHONY: channel-cts channel-route

channel-cts: $(channel_build)/cts.odb
channel-route: $(channel_build)/route.odb

$(channel_build)/cts.hash: flow/ldm_channel/cts.tcl flow/clock_procs.tcl $(channel_common) $(channel_build)/place.odb FORCE
	$(channel_hash)

# Detailed routing is the only stage that is given 8 threads (make channel-route NUM_CORES=8).
$(channel_build)/route.hash: flow/ldm_channel/route.tcl flow/layout_procs.tcl $(channel_common) $(channel_build)/cts.odb FORCE
	$(channel_hash)

# final database, GDS and extracted parasitics
.PHONY: channel-final channel-gds

channel-final: $(channel_build)/final/6_final.odb
channel-gds: $(channel_build)/final/6_final.gds

# ECO on the routed database
.PHONY: channel-eco
channel-eco: $(channel_build)/eco.odb

channel_route_parasitics := $(addprefix $(channel_build)/route_,slow.spef fast.spef)
$(channel_route_parasitics): $(channel_build)/route.odb ;

$(channel_build)/eco.hash: flow/ldm_channel/eco.tcl flow/layout_procs.tcl $(channel_common) $(channel_build)/route.odb \
    $(channel_route_parasitics) FORCE
	$(channel_hash)

$(channel_build)/final.hash: flow/ldm_channel/final.tcl flow/layout_procs.tcl $(channel_common) $(channel_build)/eco.odb FORCE
	$(channel_hash)

$(channel_build)/final/6_final.odb: $(channel_build)/final.hash
	@echo openroad flow/ldm_channel/final.tcl
	@$(channel_openroad) flow/ldm_channel/final.tcl > $(channel_build)/final.log 2>&1 || { tail -20 $(channel_build)/final.log; exit 1; }

# The GDS carries its write time, so a stream from the same database is a new file to the sign-off
# that the top's LVS relies on. It is streamed only when its inputs' content changes.
$(channel_build)/gds.hash: $(channel_build)/final/6_final.odb flow/stream.mk FORCE
	$(channel_hash)

$(channel_build)/final/6_final.gds: $(channel_build)/gds.hash
	$(call stream_gds,ldm_channel,$(channel_build)/final,$(kit_srams)/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef,$(kit_srams)/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds)
