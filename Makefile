NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

.DELETE_ON_ERROR:
.PHONY: ci ci-channel ci-top

ci: ci-channel ci-top

ci-channel: channel-place channel-check channel-check-cases
	signoff run signoff/ldm_channel.toml --only lock,design,bench
	signoff run signoff/ldm_channel.toml --early build/ldm_channel/place.odb

ci-top: top-place
	signoff run signoff/ldm_top.toml --only lock,design,bench
	signoff run signoff/ldm_top.toml --early build/ldm_top/place.odb
	LEVEL=ldm_top ODB=build/ldm_top/place.odb openroad -no_init -exit scripts/check_floorplan.tcl

include flow/ldm_channel.mk
include flow/ldm_top.mk
