# Floorplan pictures of the routed top and partition, committed in doc/images

PICTURE_SRAMS = $(foreach size,256x64 256x32 512x32,RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
PICTURE_LEFS = $(TECH_LEF) $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,$(PICTURE_SRAMS)) $(GROUP_FINAL)/msf_group.lef
PICTURE = python3 scripts/layout_picture.py $(addprefix --lef ,$(PICTURE_LEFS))
PICTURE_TOP = $(PICTURE) $(TOP_RESULTS)/6_final.def --block msf_group=$(GROUP_FINAL)/6_final.def \
	--clock '$(PICTURE_HTREE)'

# Nets of the top's H-tree (flow/msf_top/htree.tcl), and the upper levels of the partition's own tree
PICTURE_HTREE = clk|clk_(trunk|centre|north|south|run_.*|tap_.*)
PICTURE_GROUP_TREE = clk|clknet_[0-4]_.*_clk

.PHONY: pictures

pictures: $(GROUP_VIEWS) top-final
	$(PICTURE_TOP) doc/images/msf_top_floorplan.png --width 900 --legend --labels \
		--name keepout='monitor keep-out' --name clock='H-tree trunks'
	$(PICTURE) $(GROUP_FINAL)/6_final.def doc/images/msf_group_floorplan.png --clock '$(PICTURE_GROUP_TREE)' \
		--width 700 --legend --labels --name blockage='SRAM pin channels' --name clock='clock tree, upper levels'
	$(PICTURE_TOP) doc/images/msf_top.png --width 420
