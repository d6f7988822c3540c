# top back end, from the scan chains to GDS and sign-off

TOP_BACK_ENV := $(TOP_ENV) SDC_FILES="$(CURDIR)/constraints/sce_top.func.sdc $(CURDIR)/constraints/sce_top.shift.sdc"
TOP_BACK_SETTINGS := $(TOP_SETTINGS) flow/top/measure.tcl $(LANE)/sce_lane_fast.lib $(LANE)/sce_lane_typical.lib
TOP_ALL_CONSTRAINTS := $(TOP_CONSTRAINTS) constraints/sce_top.shift.sdc

# scan chains and placement
$(eval $(call inputs,$(TOP)/3_scan_stitch,$(TOP)/3_global_place.odb $(TOP_SETTINGS) flow/scan_stitch.tcl))
$(eval $(call inputs,$(TOP)/4_scan_place,$(TOP)/3_scan_stitch.odb $(TOP_CONSTRAINTS) $(TOP_SETTINGS) flow/top/detail_place.tcl))

$(TOP)/3_scan_stitch.odb $(TOP)/3_scan_stitch.def $(TOP)/3_scan_stitch.v $(TOP)/scan_chains.txt &: $(TOP)/3_scan_stitch.sum
	$(call run_layout,$(TOP_ENV),flow/scan_stitch.tcl,$(TOP)/logs/3_scan_stitch.log)

$(TOP)/4_scan_place.odb $(TOP)/4_scan_place.def $(TOP)/4_scan_place.v &: $(TOP)/4_scan_place.sum
	$(call run_layout,$(TOP_ENV),flow/top/detail_place.tcl,$(TOP)/logs/4_scan_place.log)

# clock tree and repair
$(eval $(call inputs,$(TOP)/5_1_clock_tree,$(TOP)/4_scan_place.odb $(TOP_CONSTRAINTS) $(TOP_BACK_SETTINGS) flow/top/clock_tree.tcl))
$(eval $(call inputs,$(TOP)/5_2_repair,$(TOP)/5_1_clock_tree.odb $(TOP_ALL_CONSTRAINTS) $(TOP_BACK_SETTINGS) flow/top/repair.tcl))

$(TOP)/5_1_clock_tree.odb $(TOP)/5_1_clock_tree.def &: $(TOP)/5_1_clock_tree.sum
	$(call run_layout,$(TOP_BACK_ENV),flow/top/clock_tree.tcl,$(TOP)/logs/5_1_clock_tree.log)

$(TOP)/5_2_repair.odb $(TOP)/5_2_repair.def $(TOP)/5_2_repair.v &: $(TOP)/5_2_repair.sum
	$(call run_layout,$(TOP_BACK_ENV),flow/top/repair.tcl,$(TOP)/logs/5_2_repair.log)

top-clock-tree: $(TOP)/5_2_repair.odb

.PHONY: top-clock-tree

# routing
$(eval $(call inputs,$(TOP)/6_1_global_route,$(TOP)/5_2_repair.odb $(TOP_ALL_CONSTRAINTS) $(TOP_BACK_SETTINGS) flow/top/global_route.tcl tools/layout_hooks.tcl))
$(eval $(call inputs,$(TOP)/6_2_detail_route,$(TOP)/6_1_global_route.odb $(TOP)/6_1_global_route.guide $(TOP_CONSTRAINTS) $(TOP_BACK_SETTINGS) flow/top/detail_route.tcl))
$(eval $(call inputs,$(TOP)/6_3_eco,$(TOP)/6_2_detail_route.odb $(TOP_ALL_CONSTRAINTS) $(TOP_BACK_SETTINGS) flow/top/eco.tcl))
$(eval $(call inputs,$(TOP)/6_final,$(TOP)/6_3_eco.odb $(TOP_ALL_CONSTRAINTS) $(TOP_BACK_SETTINGS) flow/top/final.tcl))

$(TOP)/6_1_global_route.odb $(TOP)/6_1_global_route.def $(TOP)/6_1_global_route.guide &: $(TOP)/6_1_global_route.sum
	$(call run_layout,$(TOP_BACK_ENV),flow/top/global_route.tcl,$(TOP)/logs/6_1_global_route.log)

$(TOP)/6_2_detail_route.odb $(TOP)/6_2_detail_route.def &: $(TOP)/6_2_detail_route.sum
	$(call run_layout,$(TOP_BACK_ENV),flow/top/detail_route.tcl,$(TOP)/logs/6_2_detail_route.log)

$(TOP)/6_3_eco.odb $(TOP)/6_3_eco.def &: $(TOP)/6_3_eco.sum
	$(call run_layout,$(TOP_BACK_ENV),flow/top/eco.tcl,$(TOP)/logs/6_3_eco.log)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/6_final.sum
	$(call run_layout,$(TOP_BACK_ENV),flow/top/final.tcl,$(TOP)/logs/6_final.log)

# GDS
# The register files and capture buffers have no layout and stay empty. The
# lane's own GDS is merged once its flow has written it. Until then the
# lane is left empty too, and drc and lvs at the top cannot pass.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TOP_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(CURDIR)/$(LANE)/sce_lane.lef
LANE_GDS := $(wildcard $(LANE)/6_final.gds)
TOP_EMPTY_MASTERS := fake.*$(if $(LANE_GDS),,|sce_lane)

$(TOP)/6_final.gds: $(TOP)/6_final.def flow/top/merge_gds.py $(LANE_GDS)
	$(if $(LANE_GDS),,@echo "gds: no $(LANE)/6_final.gds yet, the lane is left empty")
	@mkdir -p $(TOP)/logs
	klayout -zz -r flow/top/merge_gds.py \
		-rd def_file=$(CURDIR)/$(TOP)/6_final.def -rd out_file=$(CURDIR)/$@ \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TOP_LEFS)" \
		-rd gds_files="$(TOP_CELL_GDS) $(addprefix $(CURDIR)/,$(LANE_GDS))" \
		-rd allow_empty="$(TOP_EMPTY_MASTERS)" > $(TOP)/logs/6_final_gds.log 2>&1 || { tail -n 20 $(TOP)/logs/6_final_gds.log; exit 1; }
	@tail -n 3 $(TOP)/logs/6_final_gds.log

# clock tree figures at the slow and fast corners
$(TOP)/reports/6_final_clocks_%.txt: $(TOP)/6_final.odb $(TOP)/6_final.spef flow/top/clock_report.tcl $(TOP_BACK_SETTINGS)
	$(call run_layout,$(TOP_BACK_ENV) CORNER=$*,flow/top/clock_report.tcl,$@)

runs/images/sce_top_routed.png: $(TOP)/6_final.def flow/picture.tcl
	$(call run_picture,$(TOP_ENV) STAGE=6_final PICTURE=$(CURDIR)/$@ PICTURE_WIDTH=$(PICTURE_WIDTH),flow/picture.tcl,$(TOP)/logs/picture_routed.log)

top-route: $(TOP)/6_final.gds $(TOP)/reports/6_final_clocks_slow.txt $(TOP)/reports/6_final_clocks_fast.txt
top-picture: runs/images/sce_top_routed.png

# sign-off of the top, whole or timing alone
top-signoff: $(TOP)/6_final.gds
	signoff run signoff/sce_top.toml --out $(BUILD)/signoff_top

top-signoff-timing: $(TOP)/6_final.def
	signoff run signoff/sce_top.toml --only slack,electrical --out $(BUILD)/signoff_top_timing

.PHONY: top-route top-picture top-signoff top-signoff-timing
