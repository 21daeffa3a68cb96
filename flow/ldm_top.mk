top_build := build/ldm_top
top_config := flow/ldm_top/config.mk
top_rtl := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ldm_top.json"))["files"]))')
top_synth := $(top_build)/synth/1_2_yosys.v

# The partition's abstract comes from its own flow. TOP_VIEWS points elsewhere only to try the top on a
# stand-in abstract.
TOP_VIEWS ?= build/ldm_channel/views
top_views := $(addprefix $(TOP_VIEWS)/ldm_channel,.lef _slow.lib _typ.lib _fast.lib)
top_common := flow/ldm_top/setup.tcl $(top_config) constraints/ldm_top.func.sdc $(top_views)

# The OpenROAD stages get the plain settings of config.mk in their environment, as the partition's do.
top_settings := $(shell sed -n 's/^export \([A-Z_]*\) = \([^$$]*\)$$/\1="\2"/p' $(top_config))
top_openroad = env $(top_settings) TOP_BUILD=$(top_build) CHANNEL_VIEWS=$(TOP_VIEWS) \
  openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: top-synth top-floorplan top-scan top-grid top-place top-check top-clean

top-synth: $(top_synth)
top-floorplan: $(top_build)/floorplan.odb
top-scan: $(top_build)/scan.odb
top-grid: $(top_build)/pdn.odb
top-place: $(top_build)/place.odb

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

$(top_build)/place.hash: flow/ldm_top/place.tcl $(top_common) $(top_build)/pdn.odb FORCE
	$(top_hash)

$(top_build)/%.odb: $(top_build)/%.hash
	@echo openroad flow/ldm_top/$*.tcl
	@$(top_openroad) flow/ldm_top/$*.tcl > $(top_build)/$*.log 2>&1 || { tail -20 $(top_build)/$*.log; exit 1; }

# floorplan and scan targets of the placed top
top-check: $(top_build)/place.odb
	LEVEL=ldm_top ODB=$< openroad -no_init -exit scripts/check_floorplan.tcl

top-clean:
	rm -rf $(top_build)
