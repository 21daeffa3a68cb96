NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

.DELETE_ON_ERROR:
.PHONY: ci ci-model ci-bench ci-channel ci-top model-test

# CI: the model's self-test, both benches with coverage and mutants, the partition through placement
# with its early sign-off and floorplan check, and the top through placement alike.
# Run it as 'make -j3 ci': the benches go beside the flow, which is one chain (the top reads the
# partition's views).
ci: ci-model ci-bench ci-channel ci-top

ci-model: model-test

model-test:
	python3 model/ldm_model.py --self-test

ci-bench:
	signoff run signoff/ldm_channel.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_channel_function
	signoff run signoff/ldm_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_top_function

ci-channel: channel-place channel-check channel-check-cases
	signoff run signoff/ldm_channel.toml --early build/ldm_channel/place.odb -j 4 --out build/signoff/ci_channel_early

ci-top: top-place top-check
	signoff run signoff/ldm_top.toml --early build/ldm_top/place.odb -j 4 --out build/signoff/ci_top_early

include flow/ldm_channel.mk
include flow/ldm_top.mk
