# the project's own checks: scan shift, four-state reset, bad-input cases

include tools/sim.mk

SIMULATE = --simulate '$(call sim_command,{files},{top})'
SCAN_STAGE ?= 3_scan_stitch
SCAN_SHIFT := python3 scripts/scan_shift_sim.py
FOUR_STATE := python3 scripts/four_state.py
CHECKS := $(BUILD)/checks
CASES := tests/cases

.PHONY: scan-shift scan-shift-lane scan-shift-top test-scan-shift four-state test-four-state own-checks test-own-checks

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

own-checks: scan-shift four-state

test-own-checks: test-scan-shift test-four-state
