FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME NUM_CORES

BUILD := build
LANE := $(BUILD)/lane
TOP := $(BUILD)/top
LANE_NETLIST := $(BUILD)/syn/sce_lane/synth.v
TOP_NETLIST := $(BUILD)/syn/sce_top/synth.v
LANE_SDC := constraints/sce_lane.func.sdc
TOP_SDC := constraints/sce_top.func.sdc
PICTURE_WIDTH := 600

# $(call run_gds,DEF,GDS,LOG)
run_gds = @mkdir -p $(dir $(3)) && echo "gds: $(2)" && \
	klayout -zz -r flow/gds.py -rd def_file=$(1) -rd gds_file=$(2) -rd platform=$(FLOW_HOME)/platforms/asap7 > $(3) 2>&1 || { tail -n 40 $(3); exit 1; }

include tools/synth.mk
include tools/pnr.mk
include scripts/checks.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

.PHONY: all signoff lane-signoff lane lane-floorplan lane-place lane-clock lane-route lane-final lane-views lane-reports top-floorplan top-place \
	reports pictures ci ci-lane ci-early ci-early-lane ci-early-top ci-function-lane ci-function-top ci-equivalence check-floorplan test-check-floorplan clean-layout FORCE

all: top-place reports pictures check-floorplan

# synth and the netlists come from the synthesis include

# Each stage has a file of checksums of its inputs, which is rewritten only
# when one of them changes, so a stage reruns on a change of content and
# not of a time stamp.
# $(call inputs,STAGE_FILE,INPUTS)
define inputs
$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

PLATFORM_SCRIPTS := flow/platform.tcl flow/outline.tcl

# lane
# Layout runs of the lane are pinned to four threads, so that they repeat exactly.
LANE_SDCS := $(CURDIR)/constraints/sce_lane.func.sdc $(CURDIR)/constraints/sce_lane.shift.sdc
LANE_ENV := LEVEL=lane SIGNOFF_ROLE=slow NUM_CORES=4 FLOW_DIR=$(CURDIR)/flow RESULTS_DIR=$(CURDIR)/$(LANE) \
	REPORTS_DIR=$(CURDIR)/$(LANE)/reports VIEWS_DIR=$(CURDIR)/$(LANE) \
	NETLIST=$(CURDIR)/$(LANE_NETLIST) SDC_FILE=$(CURDIR)/$(LANE_SDC) SDC_FILES="$(LANE_SDCS)"
LANE_SETTINGS := $(PLATFORM_SCRIPTS) flow/lane/settings.tcl
LANE_CONSTRAINTS := $(LANE_SDC) constraints/sce_lane.common.sdc
LANE_ALL_CONSTRAINTS := $(LANE_CONSTRAINTS) constraints/sce_lane.shift.sdc
LANE_SHIFT_CONSTRAINTS := constraints/sce_lane.shift.sdc constraints/sce_lane.common.sdc

# The chains are stitched after global placement once the stitch script exists.
SCAN_STITCH := $(wildcard flow/scan_stitch.tcl)
LANE_PLACED := $(if $(SCAN_STITCH),3_scan_stitch,3_global_place)

$(eval $(call inputs,$(LANE)/1_floorplan,$(LANE_NETLIST) $(LANE_CONSTRAINTS) $(LANE_SETTINGS) \
	flow/lane/floorplan.tcl flow/lane/pdn.tcl pins/cluster_order.tcl))
$(eval $(call inputs,$(LANE)/2_scan,$(LANE)/1_floorplan.odb $(LANE_SETTINGS) flow/scan_swap.tcl))
$(eval $(call inputs,$(LANE)/3_global_place,$(LANE)/2_scan.odb $(LANE_CONSTRAINTS) $(LANE_SETTINGS) flow/global_place.tcl))
$(eval $(call inputs,$(LANE)/3_scan_stitch,$(LANE)/3_global_place.odb $(LANE_SETTINGS) $(SCAN_STITCH)))
$(eval $(call inputs,$(LANE)/4_detail_place,$(LANE)/$(LANE_PLACED).odb $(LANE_CONSTRAINTS) $(LANE_SETTINGS) flow/detail_place.tcl))
$(eval $(call inputs,$(LANE)/5_clock_tree,$(LANE)/4_detail_place.odb $(LANE_ALL_CONSTRAINTS) $(LANE_SETTINGS) flow/clock_tree.tcl))
$(eval $(call inputs,$(LANE)/5_global_route,$(LANE)/5_clock_tree.odb $(LANE_ALL_CONSTRAINTS) $(LANE_SETTINGS) flow/global_route.tcl))
$(eval $(call inputs,$(LANE)/5_detail_route,$(LANE)/5_global_route.odb $(LANE_ALL_CONSTRAINTS) $(LANE_SETTINGS) flow/detail_route.tcl))
$(eval $(call inputs,$(LANE)/5_eco,$(LANE)/5_detail_route.odb $(LANE_ALL_CONSTRAINTS) $(LANE_SETTINGS) flow/eco.tcl))
$(eval $(call inputs,$(LANE)/6_final,$(LANE)/5_eco.odb $(LANE_ALL_CONSTRAINTS) $(LANE_SETTINGS) flow/final.tcl))
$(eval $(call inputs,$(LANE)/6_final_gds,$(LANE)/6_final.def flow/gds.py))
$(eval $(call inputs,$(LANE)/views,$(LANE)/6_final.odb $(LANE)/6_final.spef $(LANE_CONSTRAINTS) $(LANE_SETTINGS) flow/lane/views.tcl))
$(eval $(call inputs,$(LANE)/views_shift,$(LANE)/6_final.odb $(LANE)/6_final.spef $(LANE_SHIFT_CONSTRAINTS) $(LANE_SETTINGS) flow/lane/views.tcl))

$(LANE)/1_floorplan.odb $(LANE)/1_floorplan.def &: $(LANE)/1_floorplan.sum
	$(call run_layout,$(LANE_ENV),flow/lane/floorplan.tcl,$(LANE)/logs/1_floorplan.log)

$(LANE)/2_scan.odb $(LANE)/2_scan.def &: $(LANE)/2_scan.sum
	$(call run_layout,$(LANE_ENV),flow/scan_swap.tcl,$(LANE)/logs/2_scan.log)

$(LANE)/3_global_place.odb $(LANE)/3_global_place.def $(LANE)/3_global_place.v &: $(LANE)/3_global_place.sum
	$(call run_layout,$(LANE_ENV),flow/global_place.tcl,$(LANE)/logs/3_global_place.log)

$(LANE)/3_scan_stitch.odb $(LANE)/3_scan_stitch.def $(LANE)/3_scan_stitch.v &: $(LANE)/3_scan_stitch.sum
	$(call run_layout,$(LANE_ENV) IN_STAGE=3_global_place OUT_STAGE=3_scan_stitch,$(SCAN_STITCH),$(LANE)/logs/3_scan_stitch.log)

$(LANE)/4_detail_place.odb $(LANE)/4_detail_place.def $(LANE)/4_detail_place.v &: $(LANE)/4_detail_place.sum
	$(call run_layout,$(LANE_ENV) IN_STAGE=$(LANE_PLACED),flow/detail_place.tcl,$(LANE)/logs/4_detail_place.log)

$(LANE)/5_clock_tree.odb $(LANE)/5_clock_tree.def &: $(LANE)/5_clock_tree.sum
	$(call run_layout,$(LANE_ENV),flow/clock_tree.tcl,$(LANE)/logs/5_clock_tree.log)

$(LANE)/5_global_route.odb $(LANE)/5_global_route.def &: $(LANE)/5_global_route.sum
	$(call run_layout,$(LANE_ENV),flow/global_route.tcl,$(LANE)/logs/5_global_route.log)

$(LANE)/5_detail_route.odb $(LANE)/5_detail_route.def &: $(LANE)/5_detail_route.sum
	$(call run_layout,$(LANE_ENV),flow/detail_route.tcl,$(LANE)/logs/5_detail_route.log)

$(LANE)/5_eco.odb $(LANE)/5_eco.def &: $(LANE)/5_eco.sum
	$(call run_layout,$(LANE_ENV),flow/eco.tcl,$(LANE)/logs/5_eco.log)

$(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.v $(LANE)/6_final.spef &: $(LANE)/6_final.sum
	$(call run_layout,$(LANE_ENV),flow/final.tcl,$(LANE)/logs/6_final.log)

$(LANE)/6_final.gds: $(LANE)/6_final_gds.sum
	$(call run_gds,$(LANE)/6_final.def,$@,$(LANE)/logs/6_final_gds.log)

# one session a corner
$(LANE)/sce_lane.lef $(LANE)/sce_lane_slow.lib $(LANE)/sce_lane_fast.lib $(LANE)/sce_lane_typical.lib &: $(LANE)/views.sum
	$(call run_layout,$(LANE_ENV) STAGE=6_final CORNER=slow,flow/lane/views.tcl,$(LANE)/logs/views_slow.log)
	$(call run_layout,$(LANE_ENV) STAGE=6_final CORNER=typical,flow/lane/views.tcl,$(LANE)/logs/views_typical.log)
	$(call run_layout,$(LANE_ENV) STAGE=6_final CORNER=fast,flow/lane/views.tcl,$(LANE)/logs/views_fast.log)

# shift-mode models, which the top's constraint check reads in shift mode
LANE_SHIFT_MODELS := $(foreach corner,slow typical fast,$(LANE)/sce_lane_shift_$(corner).lib)
LANE_SHIFT_ENV := $(LANE_ENV) STAGE=6_final MODE=shift SDC_FILE=$(CURDIR)/constraints/sce_lane.shift.sdc

$(LANE_SHIFT_MODELS) &: $(LANE)/views_shift.sum
	$(call run_layout,$(LANE_SHIFT_ENV) CORNER=slow,flow/lane/views.tcl,$(LANE)/logs/views_shift_slow.log)
	$(call run_layout,$(LANE_SHIFT_ENV) CORNER=typical,flow/lane/views.tcl,$(LANE)/logs/views_shift_typical.log)
	$(call run_layout,$(LANE_SHIFT_ENV) CORNER=fast,flow/lane/views.tcl,$(LANE)/logs/views_shift_fast.log)

lane-floorplan: $(LANE)/1_floorplan.odb
lane-place: $(LANE)/4_detail_place.odb
lane-clock: $(LANE)/5_clock_tree.odb
lane-route: $(LANE)/5_detail_route.odb
lane-final: $(LANE)/6_final.odb $(LANE)/6_final.gds
lane-views: $(LANE)/sce_lane.lef
lane: lane-final lane-views

# the lane's sign-off, on its final layout and views
lane-signoff: $(LANE)/6_final.gds $(LANE)/sce_lane.lef
	signoff run signoff/sce_lane.toml --out $(BUILD)/signoff_lane

# top
LANE_VIEWS := $(LANE)/sce_lane.lef $(LANE)/sce_lane_slow.lib
TOP_ENV := LEVEL=top SIGNOFF_ROLE=slow FLOW_DIR=$(CURDIR)/flow RESULTS_DIR=$(CURDIR)/$(TOP) \
	REPORTS_DIR=$(CURDIR)/$(TOP)/reports LANE_VIEWS=$(CURDIR)/$(LANE) \
	NETLIST=$(CURDIR)/$(TOP_NETLIST) SDC_FILE=$(CURDIR)/$(TOP_SDC)
TOP_SETTINGS := $(PLATFORM_SCRIPTS) flow/top/settings.tcl $(LANE_VIEWS)
TOP_CONSTRAINTS := $(TOP_SDC) constraints/sce_top.common.sdc

$(eval $(call inputs,$(TOP)/1_floorplan,$(TOP_NETLIST) $(TOP_CONSTRAINTS) $(TOP_SETTINGS) \
	flow/top/floorplan.tcl flow/top/pdn.tcl pins/cluster_order.tcl))
$(eval $(call inputs,$(TOP)/2_scan,$(TOP)/1_floorplan.odb $(TOP_SETTINGS) flow/scan_swap.tcl))
$(eval $(call inputs,$(TOP)/3_global_place,$(TOP)/2_scan.odb $(TOP_CONSTRAINTS) $(TOP_SETTINGS) flow/top/global_place.tcl))
$(eval $(call inputs,$(TOP)/4_detail_place,$(TOP)/3_global_place.odb $(TOP_CONSTRAINTS) $(TOP_SETTINGS) flow/detail_place.tcl))

$(TOP)/1_floorplan.odb $(TOP)/1_floorplan.def &: $(TOP)/1_floorplan.sum
	$(call run_layout,$(TOP_ENV),flow/top/floorplan.tcl,$(TOP)/logs/1_floorplan.log)

$(TOP)/2_scan.odb $(TOP)/2_scan.def &: $(TOP)/2_scan.sum
	$(call run_layout,$(TOP_ENV),flow/scan_swap.tcl,$(TOP)/logs/2_scan.log)

$(TOP)/3_global_place.odb $(TOP)/3_global_place.def $(TOP)/3_global_place.v &: $(TOP)/3_global_place.sum
	$(call run_layout,$(TOP_ENV),flow/top/global_place.tcl,$(TOP)/logs/3_global_place.log)

$(TOP)/4_detail_place.odb $(TOP)/4_detail_place.def $(TOP)/4_detail_place.v &: $(TOP)/4_detail_place.sum
	$(call run_layout,$(TOP_ENV),flow/detail_place.tcl,$(TOP)/logs/4_detail_place.log)

top-floorplan: $(TOP)/1_floorplan.odb
top-place: $(TOP)/4_detail_place.odb

# timing at the slow corner after detailed placement
$(eval $(call inputs,$(LANE)/reports/4_detail_place,$(LANE)/4_detail_place.odb $(LANE_CONSTRAINTS) $(LANE_SETTINGS) flow/report.tcl))
$(eval $(call inputs,$(TOP)/reports/4_detail_place,$(TOP)/4_detail_place.odb $(TOP_CONSTRAINTS) $(TOP_SETTINGS) flow/report.tcl))

$(eval $(call inputs,$(LANE)/reports/5_clock_tree,$(LANE)/5_clock_tree.odb $(LANE_ALL_CONSTRAINTS) $(LANE_SETTINGS) flow/report.tcl))
$(eval $(call inputs,$(LANE)/reports/5_global_route,$(LANE)/5_global_route.odb $(LANE_ALL_CONSTRAINTS) $(LANE_SETTINGS) flow/report.tcl))
$(eval $(call inputs,$(LANE)/reports/6_final,$(LANE)/6_final.odb $(LANE)/6_final.spef $(LANE_ALL_CONSTRAINTS) $(LANE_SETTINGS) flow/report.tcl))

$(LANE)/reports/4_detail_place.txt: $(LANE)/reports/4_detail_place.sum
	$(call run_layout,$(LANE_ENV) STAGE=4_detail_place,flow/report.tcl,$@)

$(LANE)/reports/5_clock_tree.txt: $(LANE)/reports/5_clock_tree.sum
	$(call run_layout,$(LANE_ENV) STAGE=5_clock_tree,flow/report.tcl,$@)

$(LANE)/reports/5_global_route.txt: $(LANE)/reports/5_global_route.sum
	$(call run_layout,$(LANE_ENV) STAGE=5_global_route PARASITICS=global_route,flow/report.tcl,$@)

$(LANE)/reports/6_final.txt: $(LANE)/reports/6_final.sum
	$(call run_layout,$(LANE_ENV) STAGE=6_final PARASITICS=extracted,flow/report.tcl,$@)

lane-reports: $(LANE)/reports/5_clock_tree.txt $(LANE)/reports/5_global_route.txt $(LANE)/reports/6_final.txt

$(TOP)/reports/4_detail_place.txt: $(TOP)/reports/4_detail_place.sum
	$(call run_layout,$(TOP_ENV) STAGE=4_detail_place,flow/report.tcl,$@)

reports: $(LANE)/reports/4_detail_place.txt $(TOP)/reports/4_detail_place.txt

# pictures, committed under runs/images
runs/images/sce_lane_placed.png: $(LANE)/4_detail_place.def flow/picture.tcl
	$(call run_picture,$(LANE_ENV) STAGE=4_detail_place PICTURE=$(CURDIR)/$@ PICTURE_WIDTH=$(PICTURE_WIDTH),flow/picture.tcl,$(LANE)/logs/picture.log)

runs/images/sce_top_placed.png: $(TOP)/4_detail_place.def flow/picture.tcl
	$(call run_picture,$(TOP_ENV) STAGE=4_detail_place PICTURE=$(CURDIR)/$@ PICTURE_WIDTH=$(PICTURE_WIDTH),flow/picture.tcl,$(TOP)/logs/picture.log)

runs/images/sce_lane_routed.png: $(LANE)/6_final.def flow/picture.tcl
	$(call run_picture,$(LANE_ENV) STAGE=6_final PICTURE=$(CURDIR)/$@ PICTURE_WIDTH=$(PICTURE_WIDTH),flow/picture.tcl,$(LANE)/logs/picture_routed.log)

pictures: runs/images/sce_lane_placed.png runs/images/sce_lane_routed.png runs/images/sce_top_placed.png

# floorplan and scan targets
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py

# on the placed stages that the back end builds on, before repair adds cells
check-floorplan: $(LANE)/$(LANE_PLACED).def $(TOP)/3_scan_stitch.def scripts/check_floorplan.py
	$(CHECK_FLOORPLAN) --level lane $(LANE)/$(LANE_PLACED).def
	$(CHECK_FLOORPLAN) --level top --lane-lef $(LANE)/sce_lane.lef $(TOP)/3_scan_stitch.def

# a lane whose tap[1] was moved to the spine edge must fail
test-check-floorplan:
	$(CHECK_FLOORPLAN) --level lane tests/cases/lane_pin_edge/good.def
	@mkdir -p $(LANE)
	@if $(CHECK_FLOORPLAN) --level lane tests/cases/lane_pin_edge/bad.def > $(LANE)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	@grep -q "tap\[1\] is on the south edge" $(LANE)/check_floorplan_bad.log || \
		{ cat $(LANE)/check_floorplan_bad.log; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan: bad case refused as expected"

# CI: the lane through global placement and the scan stitch, with its checks
$(eval $(call inputs,$(LANE)/reports/ci,$(LANE)/$(LANE_PLACED).odb $(LANE_CONSTRAINTS) $(LANE_SETTINGS) flow/checks.tcl))

$(LANE)/reports/ci.txt: $(LANE)/reports/ci.sum
	$(call run_layout,$(LANE_ENV) STAGE=$(LANE_PLACED),flow/checks.tcl,$(LANE)/logs/checks.log)
	cp $(LANE)/logs/checks.log $@

ci-lane: $(LANE)/reports/ci.txt $(LANE)/$(LANE_PLACED).def $(LANE)/$(LANE_PLACED).v
	$(CHECK_FLOORPLAN) --level lane $(LANE)/$(LANE_PLACED).def

# constraints and taps of every level before routing
ci-early-lane: $(LANE)/$(LANE_PLACED).def
	signoff run signoff/sce_lane.toml --early $(LANE)/$(LANE_PLACED).def

ci-early-top: $(TOP_NETLIST)
	signoff run signoff/sce_top.toml --early $(TOP_NETLIST)

ci-early: ci-early-lane ci-early-top

# the testbench on the RTL, with mutants, at both levels
ci-function-lane:
	signoff run signoff/sce_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function_lane

ci-function-top:
	signoff run signoff/sce_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function_top

# the lane's netlist at global placement, scan flops in, against its RTL
ci-equivalence: ci-lane
	$(MAKE) equivalence-lane EQ_LANE_NETLIST=$(LANE)/$(LANE_PLACED).v

ci: ci-function-lane ci-function-top ci-lane ci-equivalence test-check-floorplan test-layout-hooks \
	test-check-pin-buffers test-check-cluster-nets test-link-abort ci-early

# Every level from committed files to GDS and sign-off, then the target
# scripts on the final databases. The lane is made first, in a make call of
# its own, so that the top's GDS merge finds the lane's GDS. The lane's
# sign-off then runs beside the top's layout, which needs only the lane's
# views, and the top's sign-off runs alone. The hand-off views come last,
# from the same final databases.
signoff:
	status=0; \
	$(MAKE) lane || status=1; \
	$(MAKE) -k -j2 lane-signoff top-route || status=1; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) -k targets || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) -k views || status=1; \
	exit $$status

clean-layout:
	rm -rf $(LANE) $(TOP)

FORCE:

-include flow/top.mk
include flow/views.mk
