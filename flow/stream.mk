platform_dir = $(FLOW_HOME)/platforms/ihp-sg13g2
kit_cells = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
kit_srams = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# GDS from a level's final DEF
# arguments: design name, final folder, extra LEF files, extra GDS files
# The technology file is written to the final folder, because KLayout finds its LEF files relative to
# the DEF, and a DEF streamed from elsewhere loses its vias with only a warning.
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform_dir)/sg13g2.lyt \
	  --output $(2)/klayout.lyt --reference-dir $(2) \
	  --lef-files $(kit_cells)/lef/sg13g2_tech.lef $(kit_cells)/lef/sg13g2_stdcell.lef $(3) \
	  --map-files $(platform_dir)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=$(1) -rd in_def=$(2)/6_final.def \
	  -rd in_files="$(kit_cells)/gds/sg13g2_stdcell.gds $(4)" -rd seal_file="" \
	  -rd out_file=$(2)/6_final.gds -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2)/stream.log 2>&1 || { tail -20 $(2)/stream.log; exit 1; }
	! grep -q ERROR $(2)/stream.log
endef
