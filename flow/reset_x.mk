PDK_ROOT ?= /opt/pdk

.PHONY: reset-x reset-x-cases

RESET_X_DIR := build/reset_x
RESET_X_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_X_MODELS = $(RESET_X_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(RESET_X_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(RESET_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(RESET_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
                 $(RESET_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# FUNCTIONAL picks the SRAM models without timing checks
RESET_X_IVERILOG = iverilog -g2012 -DFUNCTIONAL -Wimplicit -s ldm_reset_x_tb

reset_x_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# compile and run one level: name, top level flag, source files
# An implicit net outside the kit fails the build, because Icarus declares one for a package constant
# first seen in a port connection and then reads the constant as z.
define reset_x_build
	mkdir -p $(RESET_X_DIR)/$(1)
	$(RESET_X_IVERILOG) -Pldm_reset_x_tb.TOP_LEVEL=$(2) -o $(RESET_X_DIR)/$(1)/sim.vvp $(3) tb/ldm_reset_x_tb.sv $(RESET_X_MODELS) > $(RESET_X_DIR)/$(1)/compile.log 2>&1 || { grep -v 'sorry:' $(RESET_X_DIR)/$(1)/compile.log; exit 1; }
	! grep 'implicit definition' $(RESET_X_DIR)/$(1)/compile.log | grep -v '^$(RESET_X_KIT)/'
	timeout 60 vvp -n $(RESET_X_DIR)/$(1)/sim.vvp > $(RESET_X_DIR)/$(1)/sim.log 2>&1; echo "exit $$?" >> $(RESET_X_DIR)/$(1)/sim.log
	cat $(RESET_X_DIR)/$(1)/sim.log
endef

# reset check on both levels
reset-x:
	test -d $(RESET_X_KIT)/sg13g2_sram/verilog
	$(call reset_x_build,ldm_channel,0,$(call reset_x_files,ldm_channel))
	grep -q '^exit 0$$' $(RESET_X_DIR)/ldm_channel/sim.log
	grep -q '^RESET-X PASS ldm_channel$$' $(RESET_X_DIR)/ldm_channel/sim.log
	$(call reset_x_build,ldm_top,1,$(call reset_x_files,ldm_top))
	grep -q '^exit 0$$' $(RESET_X_DIR)/ldm_top/sim.log
	grep -q '^RESET-X PASS ldm_top$$' $(RESET_X_DIR)/ldm_top/sim.log
	@echo "reset-x: both levels pass"

# bad inputs, each a patch that drops one reset
# arguments: case, level, top level flag, patched file, failing output
# The last case puts a package constant back into a port connection, which the build must refuse.
define reset_x_case
	mkdir -p $(RESET_X_DIR)/cases/$(1)
	patch -s -p1 -r - -o - $(4) < tests/cases/reset_x/$(1).patch > $(RESET_X_DIR)/cases/$(1)/$(notdir $(4))
	$(call reset_x_build,cases/$(1),$(3),$(patsubst $(4),$(RESET_X_DIR)/cases/$(1)/$(notdir $(4)),$(call reset_x_files,$(2))))
	! grep -q '^exit 0$$' $(RESET_X_DIR)/cases/$(1)/sim.log
	grep -q '^FAIL $(5): unknown' $(RESET_X_DIR)/cases/$(1)/sim.log
	@echo "reset-x case $(1): failed on $(5) as it must"
endef

reset-x-cases:
	$(call reset_x_case,channel_applied_reset,ldm_channel,0,rtl/ldm_channel_config.sv,cell_ready)
	$(call reset_x_case,top_phase_valid_reset,ldm_top,1,rtl/ldm_ahb_regs.sv,hreadyout)

	mkdir -p $(RESET_X_DIR)/cases/channel_port_constant
	patch -s -p1 -r - -o - rtl/ldm_channel_config.sv < tests/cases/reset_x/channel_port_constant.patch > $(RESET_X_DIR)/cases/channel_port_constant/ldm_channel_config.sv
	$(RESET_X_IVERILOG) -Pldm_reset_x_tb.TOP_LEVEL=0 -o $(RESET_X_DIR)/cases/channel_port_constant/sim.vvp $(patsubst rtl/ldm_channel_config.sv,$(RESET_X_DIR)/cases/channel_port_constant/ldm_channel_config.sv,$(call reset_x_files,ldm_channel)) tb/ldm_reset_x_tb.sv $(RESET_X_MODELS) > $(RESET_X_DIR)/cases/channel_port_constant/compile.log 2>&1
	grep "implicit definition of wire 'CFG_MODES'" $(RESET_X_DIR)/cases/channel_port_constant/compile.log
	@echo "reset-x case channel_port_constant: implicit net found as it must"
