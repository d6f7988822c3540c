# the project's own checks: scan shift, four-state reset, bad-input cases

include tools/sim.mk

SIMULATE = --simulate '$(call sim_command,{files},{top})'
SCAN_STAGE ?= 3_scan_stitch
SCAN_SHIFT := python3 scripts/scan_shift_sim.py
FOUR_STATE := python3 scripts/four_state.py
CHECKS := $(BUILD)/checks
CASES := tests/cases

.PHONY: scan-shift scan-shift-lane scan-shift-top test-scan-shift four-state test-four-state own-checks test-own-checks check-pin-access \
	check-pin-buffers test-check-pin-buffers check-cluster-nets test-check-cluster-nets test-link-abort

scan-shift-lane: $(LANE)/$(SCAN_STAGE).v $(LANE)/scan_chains.txt
	$(SCAN_SHIFT) --level lane --netlist $(LANE)/$(SCAN_STAGE).v --chains $(LANE)/scan_chains.txt \
		--out $(CHECKS)/scan_shift/lane $(SIMULATE)

scan-shift-top: $(TOP)/$(SCAN_STAGE).v $(TOP)/scan_chains.txt $(LANE)/$(SCAN_STAGE).v $(LANE)/scan_chains.txt
	$(SCAN_SHIFT) --level top --netlist $(TOP)/$(SCAN_STAGE).v --chains $(TOP)/scan_chains.txt \
		--lane-netlist $(LANE)/$(SCAN_STAGE).v --lane-chains $(LANE)/scan_chains.txt \
		--out $(CHECKS)/scan_shift/top $(SIMULATE)

scan-shift: scan-shift-lane scan-shift-top

# a chain with one link broken must be refused
test-scan-shift:
	$(SCAN_SHIFT) --level lane --netlist $(CASES)/scan_broken_link/good.v --chains $(CASES)/scan_broken_link/scan_chains.txt \
		--out $(CHECKS)/scan_shift/case_good $(SIMULATE)
	$(SCAN_SHIFT) --level lane --netlist $(CASES)/scan_broken_link/bad.v --chains $(CASES)/scan_broken_link/scan_chains.txt \
		--out $(CHECKS)/scan_shift/case_bad $(SIMULATE) --expect-fail "before a chain of 3 flops can fill"

four-state:
	$(FOUR_STATE) --out $(CHECKS)/four_state/rtl $(SIMULATE)

# a copy of the RTL whose tvalid register lost its reset must be refused
test-four-state:
	rm -rf $(CHECKS)/four_state/reset_removed
	mkdir -p $(CHECKS)/four_state/reset_removed
	cp -r rtl $(CHECKS)/four_state/reset_removed/
	patch -s -p1 -d $(CHECKS)/four_state/reset_removed < $(CASES)/four_state_reset_removed/tvalid_reset.patch
	$(FOUR_STATE) --rtl-root $(CHECKS)/four_state/reset_removed --out $(CHECKS)/four_state/reset_removed $(SIMULATE) \
		--expect-fail "axis_tvalid is x"

# Each cluster pin of the lane meets one buffer inside the lane, since the
# top's ports lie on those pins with no room for a buffer of their own.
CLUSTER_PINS := (tap|wp_hit)\[[0-9]+\]|strobe|lane_clk|lane_rst_n
check-pin-buffers: $(LANE)/6_final.v scripts/check_pin_buffers.py
	python3 scripts/check_pin_buffers.py --netlist $< --module sce_lane --ports '$(CLUSTER_PINS)'

# a block with one port wired straight into a gate must be refused
test-check-pin-buffers: scripts/check_pin_buffers.py
	python3 scripts/check_pin_buffers.py --netlist tests/cases/pin_buffers/good.v --module blk --ports '$(CLUSTER_PINS)'
	@if python3 scripts/check_pin_buffers.py --netlist tests/cases/pin_buffers/bad.v --module blk --ports '$(CLUSTER_PINS)'; then \
		echo "check_pin_buffers passed a port without its buffer"; exit 1; fi
	@echo "check_pin_buffers: bad case refused as expected"

# Each cluster port of the top lies on its lane pin, so the port's net must
# be the pin's net, with at most the reset observer's buffer beside it.
check-cluster-nets: $(TOP)/6_final.v scripts/check_cluster_nets.py
	python3 scripts/check_cluster_nets.py --netlist $< --module sce_top

# a top with a buffer between a tap port and its lane pin must be refused
test-check-cluster-nets: scripts/check_cluster_nets.py
	python3 scripts/check_cluster_nets.py --netlist tests/cases/cluster_nets/good.v --module sce_top
	@if python3 scripts/check_cluster_nets.py --netlist tests/cases/cluster_nets/bad.v --module sce_top; then \
		echo "check_cluster_nets passed a buffer between a port and its lane pin"; exit 1; fi
	@echo "check_cluster_nets: bad case refused as expected"

# every routed register-file pin reached on M4 from the channel, with no
# via on the pin and no pad into the macro (top R20's database fails it)
check-pin-access: $(TOP)/6_final.odb scripts/check_pin_access.tcl
	env FLOW_DIR=$(CURDIR)/flow LEVEL=top DATABASE=$(TOP)/6_final.odb $(LAYOUT_TOOL) -exit scripts/check_pin_access.tcl

# Reads of the engine and of a lane are cut by the target's reset around
# their last byte, with every reset, observer and link path at zero, half and
# all of its bound. A requester that ends a read one cycle after its last
# byte must be refused.
LINK_ABORT := $(CHECKS)/link_abort
LINK_ABORT_EARLY := $(LINK_ABORT)/early_done

test-link-abort:
	@mkdir -p $(LINK_ABORT)
	@$(call sim_command,tests/link_abort/files.f,link_abort_tb) > $(LINK_ABORT)/rtl.log 2>&1 || \
		{ tail -n 30 $(LINK_ABORT)/rtl.log; echo "link abort: failed, see $(LINK_ABORT)/rtl.log"; exit 1; }
	@grep "^link abort: " $(LINK_ABORT)/rtl.log
	@grep -q "^link abort: PASS" $(LINK_ABORT)/rtl.log
	rm -rf $(LINK_ABORT_EARLY)
	mkdir -p $(LINK_ABORT_EARLY)
	cp -r rtl $(LINK_ABORT_EARLY)/
	patch -s -p1 -d $(LINK_ABORT_EARLY) < $(CASES)/link_abort_early_done/finish.patch
	sed 's#^rtl/#$(LINK_ABORT_EARLY)/rtl/#' tests/link_abort/files.f > $(LINK_ABORT_EARLY)/files.f
	@if $(call sim_command,$(LINK_ABORT_EARLY)/files.f,link_abort_tb) +first_miss > $(LINK_ABORT_EARLY)/sim.log 2>&1; then \
		echo "link abort: a requester that ends a read one cycle after its last byte passed"; exit 1; fi
	@grep -m 1 "completed without apb_pslverr" $(LINK_ABORT_EARLY)/sim.log || \
		{ tail -n 30 $(LINK_ABORT_EARLY)/sim.log; echo "link abort: the bad case failed for another reason"; exit 1; }
	@echo "link abort: bad case refused as expected"

own-checks: scan-shift four-state check-floorplan check-pin-buffers check-cluster-nets check-pin-access

test-own-checks: test-scan-shift test-four-state test-targets test-check-pin-buffers test-check-cluster-nets test-link-abort

# targets that the sign-off command does not measure
TARGETS := python3 scripts/targets.py
FINAL_STAGE ?= 6_final
LANE_SPEF_DIR ?= $(BUILD)/signoff_lane/parasitics
TOP_SPEF_DIR ?= $(BUILD)/signoff_top/parasitics
# One file for both corners (the kit has one set of extraction rules), such as
# the flow's own extraction where sign-off's can't read the layout.
TOP_SPEF ?=

.PHONY: targets targets-lane targets-top targets-clocks targets-flat test-targets

# utilization as the plan defines it, at the scan swap where the outline is sized
targets-lane: $(LANE)/2_scan.def $(LANE)/$(FINAL_STAGE).def
	status=0; \
	$(TARGETS) utilization --level lane $(LANE)/2_scan.def || status=1; \
	$(TARGETS) hold-share --level lane $(LANE)/$(FINAL_STAGE).def || status=1; \
	$(TARGETS) slvt --level lane $(LANE)/$(FINAL_STAGE).def || status=1; \
	$(TARGETS) cells --level lane $(LANE)/$(FINAL_STAGE).def || status=1; \
	exit $$status

targets-top: $(TOP)/2_scan.def $(TOP)/$(FINAL_STAGE).def $(LANE)/sce_lane.lef
	status=0; \
	$(TARGETS) utilization --level top --lane-lef $(LANE)/sce_lane.lef $(TOP)/2_scan.def || status=1; \
	$(TARGETS) hold-share --level top --lane-lef $(LANE)/sce_lane.lef $(TOP)/$(FINAL_STAGE).def || status=1; \
	$(TARGETS) slvt --level top --lane-lef $(LANE)/sce_lane.lef $(TOP)/$(FINAL_STAGE).def || status=1; \
	$(TARGETS) cells --level top --lane-lef $(LANE)/sce_lane.lef $(TOP)/$(FINAL_STAGE).def || status=1; \
	exit $$status

# insertion and skew at SS, the top's swp_clk through to the lanes' registers
targets-clocks: $(LANE)/$(FINAL_STAGE).odb $(TOP)/$(FINAL_STAGE).odb
	@mkdir -p $(CHECKS)
	env LEVEL=lane DATABASE=$(LANE)/$(FINAL_STAGE).odb SDC_FILE=constraints/sce_lane.func.sdc \
		REPORT=$(CHECKS)/lane_clocks.tsv $(LAYOUT_TOOL) -exit scripts/targets_clocks.tcl
	env LEVEL=top DATABASE=$(TOP)/$(FINAL_STAGE).odb SDC_FILE=constraints/sce_top.func.sdc \
		LANE_VIEWS=$(CURDIR)/$(LANE) LANE_CLOCKS=$(CHECKS)/lane_clocks.tsv \
		REPORT=$(CHECKS)/top_clocks.tsv $(LAYOUT_TOOL) -exit scripts/targets_clocks.tcl

# flat timing across the hierarchy, both modes, slow and fast
# Sign-off extracts at SS and FF. The kit has one set of RC rules, so the
# typical corner reads the SS parasitics.
targets-flat: $(LANE)/$(FINAL_STAGE).v $(TOP)/$(FINAL_STAGE).v
	status=0; for mode in func shift; do for corner in slow typical fast; do \
		case $$corner in slow|typical) rc=SS;; fast) rc=FF;; esac; \
		top_spef=$(if $(TOP_SPEF),$(TOP_SPEF),$(TOP_SPEF_DIR)/$$rc.spef); \
		env MODE=$$mode CORNER=$$corner SDC_FILE=constraints/sce_top.$$mode.sdc \
			LANE_NETLIST=$(LANE)/$(FINAL_STAGE).v TOP_NETLIST=$(TOP)/$(FINAL_STAGE).v \
			LANE_SPEF=$(LANE_SPEF_DIR)/$$rc.spef TOP_SPEF=$$top_spef \
			REPORT_DIR=$(CHECKS)/flat/$$mode.$$corner $(LAYOUT_TOOL) -exit scripts/targets_flat.tcl || status=1; \
	done; done; exit $$status

targets: targets-lane targets-top targets-clocks targets-flat

# each target script must refuse its bad cases
test-targets:
	LAYOUT_TOOL=$(LAYOUT_TOOL) sh scripts/test_targets.sh $(CHECKS)/targets_tests
