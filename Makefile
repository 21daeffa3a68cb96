NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

.DELETE_ON_ERROR:
.PHONY: ci ci-model ci-bench ci-channel ci-top model-test

# CI: the model's self-test and the four-state reset simulation, both benches with coverage and
# mutants, the partition through placement with its early sign-off and floorplan check, and the top
# through placement alike.
# Run it as 'make -j3 ci': the benches go beside the flow, which is one chain (the top reads the
# partition's views).
ci: ci-model ci-bench ci-channel ci-top

ci-model: model-test reset-x reset-x-cases

model-test:
	python3 model/ldm_model.py --self-test

ci-bench:
	signoff run signoff/ldm_channel.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_channel_function
	signoff run signoff/ldm_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_top_function

ci-channel: channel-place channel-check channel-check-cases
	signoff run signoff/ldm_channel.toml --early build/ldm_channel/place.odb -j 4 --out build/signoff/ci_channel_early

# CI places the top on early views of the placed partition, since the routed partition takes hours.
ci-top: channel-early-views
	$(MAKE) top-place top-check TOP_VIEWS=build/ldm_channel/early_views
	signoff run signoff/ldm_top.toml --early build/ldm_top/place.odb -j 4 --out build/signoff/ci_top_early

include flow/stream.mk
include flow/ldm_channel.mk
include flow/ldm_top.mk
include flow/scan_shift.mk
include flow/own_checks.mk
include flow/reset_x.mk

# feed points
# The top is fed for its IR drop at points on the TopMetal2 straps of its final grid. Runs by hand and
# CI read the committed copy, which top-sources-check holds to the grid.
top_sources := build/ldm_top/power_sources.toml

$(top_sources): build/ldm_top/final/6_final.odb scripts/power_sources.tcl
	ODB=$< OUT=$@ openroad -no_init -exit scripts/power_sources.tcl

.PHONY: top-sources
top-sources: $(top_sources)
	cp $(top_sources) signoff/ldm_top.sources.toml

top-sources-check: $(top_sources)
	@if ! diff $(top_sources) signoff/ldm_top.sources.toml > /dev/null; then \
	  echo "signoff/ldm_top.sources.toml differs from the final grid's feed points ($(top_sources))."; \
	  echo "Run make top-sources and commit it."; \
	  exit 1; \
	fi
	@echo "signoff/ldm_top.sources.toml matches the final grid"

# sign-off
# Every level from a clean checkout to GDS, then the judging steps in this order: the partition first,
# since the top's run reads the partition's own verdict, then the project's own checks and their bad
# inputs. The partition's run goes beside the top's build, which reads only the partition's views. A
# failed step does not stop the later ones, and make fails at the end.
.PHONY: signoff handoff own-checks channel-signoff top-signoff top-sources-check

own_check_steps := reset-x channel-scan-shift top-scan-shift flat-timing hold-area final-checks
own_case_steps := reset-x-cases scan-shift-cases own-checks-cases channel-check-cases
signoff_steps := top-signoff top-sources-check $(own_check_steps) $(own_case_steps)

signoff: channel-gds channel-abstract
	@mkdir -p build; \
	$(MAKE) --no-print-directory channel-signoff > build/channel_signoff.log 2>&1 & partition=$$!; \
	$(MAKE) --no-print-directory top-gds; top=$$?; \
	wait $$partition; partition=$$?; \
	cat build/channel_signoff.log; \
	if [ $$top -ne 0 ]; then echo "make signoff failed: top-gds"; exit 1; fi; \
	failed=""; \
	result=pass; \
	if [ $$partition -ne 0 ]; then result=FAIL; failed=" channel-signoff"; fi; \
	summary="$$(printf 'signoff step %-20s %s' channel-signoff $$result)\n"; \
	for step in $(signoff_steps); do \
	  if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed="$$failed $$step"; fi; \
	  summary="$$summary$$(printf 'signoff step %-20s %s' $$step $$result)\n"; \
	done; \
	printf "$$summary"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

channel-signoff:
	signoff run signoff/ldm_channel.toml -j 8 --record

# The top's run reads feed points taken from the final grid, never the committed copy.
top-signoff: $(top_sources)
	signoff run signoff/ldm_top.toml -j 8 --record -D power_sources=$(top_sources)

# the project's own checks on the final databases, and each one's bad inputs
.PHONY: own-check-cases final-checks
own-checks: $(own_check_steps)

final-checks: build/ldm_channel/final/6_final.odb build/ldm_top/final/6_final.odb
	LEVEL=ldm_channel ODB=build/ldm_channel/final/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl
	LEVEL=ldm_top ODB=build/ldm_top/final/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl

build/ldm_channel/final/6_final.v: build/ldm_channel/final/6_final.odb ;
build/ldm_channel/scan_chains.txt: build/ldm_channel/place.odb ;
build/ldm_top/final/6_final.v: build/ldm_top/final/6_final.odb ;
build/ldm_top/scan_chains.txt: build/ldm_top/place.odb ;

own-check-cases: $(own_case_steps)

# the top's own views for chip integration, one corner a session
top_handoff_views := $(addprefix build/ldm_top/views/ldm_top,.lef _slow.lib _typ.lib _fast.lib)
.PHONY: top-abstract
top-abstract: $(top_handoff_views)

$(top_handoff_views) &: build/ldm_top/final/6_final.odb flow/ldm_top/abstract.tcl constraints/ldm_top.func.sdc
	@for corner in slow typ fast; do \
	  echo openroad flow/ldm_top/abstract.tcl $$corner; \
	  VIEW_CORNER=$$corner $(top_openroad) flow/ldm_top/abstract.tcl > build/ldm_top/abstract_$$corner.log 2>&1 \
	    || { tail -20 build/ldm_top/abstract_$$corner.log; exit 1; }; \
	done

# parasitics of each corner, written by the final stages (flow/layout_procs.tcl)
spef_of = $(1)/final/6_final.spef=$(2)/$(2)_typ.spef \
  $(1)/final/6_final_slow.spef=$(2)/$(2)_slow.spef \
  $(1)/final/6_final_fast.spef=$(2)/$(2)_fast.spef

# hand-off views of both levels
# Each entry is source=destination=maker. README.txt lists them under the commit and the date.
handoff_dir := build/handoff
handoff_files := \
  build/ldm_channel/final/6_final.gds=ldm_channel/ldm_channel.gds=flow/stream.mk \
  build/ldm_channel/final/6_final.v=ldm_channel/ldm_channel.v=flow/ldm_channel/final.tcl \
  $(foreach file,$(channel_views),$(file)=ldm_channel/$(notdir $(file))=flow/ldm_channel/abstract.tcl) \
  $(foreach entry,$(call spef_of,build/ldm_channel,ldm_channel),$(entry)=flow/ldm_channel/final.tcl) \
  $(foreach file,$(wildcard constraints/ldm_channel.*.sdc),$(file)=ldm_channel/$(notdir $(file))=committed) \
  build/ldm_top/final/6_final.gds=ldm_top/ldm_top.gds=flow/stream.mk \
  build/ldm_top/final/6_final.v=ldm_top/ldm_top.v=flow/ldm_top/final.tcl \
  $(foreach file,$(top_handoff_views),$(file)=ldm_top/$(notdir $(file))=flow/ldm_top/abstract.tcl) \
  $(foreach entry,$(call spef_of,build/ldm_top,ldm_top),$(entry)=flow/ldm_top/final.tcl) \
  $(foreach file,$(wildcard constraints/ldm_top.*.sdc),$(file)=ldm_top/$(notdir $(file))=committed)

# The partition's port budgets are the delay lines of its functional SDC, with the port groups they
# name and the procedure that sets their clock.
handoff_budgets := ldm_channel/ldm_channel.budgets.sdc
budget_lines := ^(source |set outside |set [a-z_]+ \[get_ports |set_(input|output)_delay )

handoff: channel-gds channel-abstract top-gds top-abstract
	rm -rf $(handoff_dir)
	mkdir -p $(handoff_dir)/ldm_channel $(handoff_dir)/ldm_top
	@{ echo "Hand-off views of ldm_channel and ldm_top, made by make handoff"; \
	  if git diff --quiet HEAD; then echo "commit $$(git rev-parse HEAD)"; \
	  else echo "commit $$(git rev-parse HEAD) with changes to tracked files"; fi; \
	  echo "date $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo; \
	  echo "The SDC files source /opt/signoff/sdc.tcl. Sign-off reads mode func with SCAN_EN=0 in the"; \
	  echo "environment, and the partition's ldm_channel.func_scan_out.sdc after ldm_channel.func.sdc."; \
	  echo; \
	  printf '%-42s %-54s %s\n' file source "made by"; \
	} > $(handoff_dir)/README.txt
	@for entry in $(handoff_files); do \
	  source=$${entry%%=*}; \
	  rest=$${entry#*=}; \
	  echo "cp $$source $(handoff_dir)/$${rest%%=*}"; \
	  cp $$source $(handoff_dir)/$${rest%%=*} || exit 1; \
	  printf '%-42s %-54s %s\n' $${rest%%=*} $$source $${rest#*=} >> $(handoff_dir)/README.txt; \
	done
	grep -E '$(budget_lines)' constraints/ldm_channel.func.sdc > $(handoff_dir)/$(handoff_budgets)
	grep -q set_input_delay $(handoff_dir)/$(handoff_budgets)
	@printf '%-42s %-54s %s\n' $(handoff_budgets) constraints/ldm_channel.func.sdc "port delay lines" >> $(handoff_dir)/README.txt
