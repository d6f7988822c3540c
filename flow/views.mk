# hand-off views of both levels, from the final databases

VIEWS := $(BUILD)/views
FINAL_LANE ?= $(LANE)
FINAL_TOP ?= $(TOP)
CONSTRAINT_DIR ?= constraints
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
TIMING_TOOL ?= openroad
VIEW_ENV = FLOW_DIR=$(CURDIR)/flow NUM_CORES=4 LANE_VIEWS=$(abspath $(VIEWS)/lane)
LANE_ABSTRACTS := $(VIEWS)/lane/sce_lane.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lane/sce_lane_$(corner).lib) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lane/sce_lane_shift_$(corner).lib)

.PHONY: views views-lane views-top check-constraints check-constraints-lane check-constraints-top \
	test-check-constraints test-scan-table

# lane abstracts, GDS and the tap order
$(VIEWS)/lane/sce_lane.lef: $(FINAL_LANE)/sce_lane.lef
	@mkdir -p $(@D)
	cp $< $@
	@for net in VDD VSS; do grep -A4 "^  PIN $$net$$" $@ | grep -q "LAYER M6 ;" || \
		{ echo "views: $@ has no $$net pin on M6"; rm $@; exit 1; }; done

$(VIEWS)/lane/sce_lane_%.lib: $(FINAL_LANE)/sce_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/lane/sce_lane.gds: $(FINAL_LANE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/lane/sce_lane_pins.txt $(VIEWS)/tap_order.txt &: $(FINAL_LANE)/6_final.odb flow/views/pins.tcl pins/cluster_order.tcl
	@mkdir -p $(VIEWS)/lane
	$(call run_layout,$(VIEW_ENV) LEVEL=lane RESULTS_DIR=$(abspath $(FINAL_LANE)) \
		OUT_PINS=$(abspath $(VIEWS)/lane/sce_lane_pins.txt) OUT_ORDER=$(abspath $(VIEWS)/tap_order.txt),flow/views/pins.tcl,$(VIEWS)/logs/sce_lane_pins.log)

$(VIEWS)/lane/sce_lane_scan.txt: $(FINAL_LANE)/6_final.v $(FINAL_LANE)/scan_chains.txt scripts/scan_table.py
	@mkdir -p $(@D)
	python3 scripts/scan_table.py --level lane --netlist $< --chains $(FINAL_LANE)/scan_chains.txt --out $@

# top GDS and pins
# The GDS is merged here from the lane's view rather than copied, because
# the top's own rule leaves the lanes empty where the lane's GDS was missing
# when make read its rules. The SRAM macros have no layout in the kit and
# stay empty cells.
$(VIEWS)/top/sce_top.gds: $(FINAL_TOP)/6_final.def $(VIEWS)/lane/sce_lane.gds $(VIEWS)/lane/sce_lane.lef flow/top/merge_gds.py
	@mkdir -p $(@D) $(VIEWS)/logs
	klayout -zz -r flow/top/merge_gds.py -rd def_file=$(abspath $<) -rd out_file=$(abspath $@) \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(filter-out %/sce_lane.lef,$(TOP_LEFS)) $(abspath $(VIEWS)/lane/sce_lane.lef)" \
		-rd gds_files="$(TOP_CELL_GDS) $(abspath $(VIEWS)/lane/sce_lane.gds)" \
		-rd allow_empty="fake.*" > $(VIEWS)/logs/sce_top_gds.log 2>&1 || { tail -n 20 $(VIEWS)/logs/sce_top_gds.log; exit 1; }
	@tail -n 3 $(VIEWS)/logs/sce_top_gds.log

$(VIEWS)/top/sce_top_pins.txt: $(FINAL_TOP)/6_final.odb flow/views/pins.tcl pins/cluster_order.tcl $(LANE_ABSTRACTS)
	@mkdir -p $(@D)
	$(call run_layout,$(VIEW_ENV) LEVEL=top RESULTS_DIR=$(abspath $(FINAL_TOP)) OUT_PINS=$(abspath $@),flow/views/pins.tcl,$(VIEWS)/logs/sce_top_pins.log)

$(VIEWS)/top/sce_top_scan.txt: $(FINAL_TOP)/6_final.v $(FINAL_TOP)/scan_chains.txt $(FINAL_LANE)/6_final.v \
		$(FINAL_LANE)/scan_chains.txt scripts/scan_table.py
	@mkdir -p $(@D)
	python3 scripts/scan_table.py --level top --netlist $< --chains $(FINAL_TOP)/scan_chains.txt \
		--lane-netlist $(FINAL_LANE)/6_final.v --lane-chains $(FINAL_LANE)/scan_chains.txt --out $@

# netlist, parasitics and constraints of a level
# Each SDC is written with every reference pin and number resolved, from a
# timing session at the slow corner, and read back into a plain timer
# without the sign-off helper, where it must give the worst setup and hold
# slack of the session. The session is OpenROAD on the final DEF, whose
# timer is OpenSTA as in the reload. The router's own timer measures other
# clock arrivals and chose other reference pins, which OpenSTA then timed
# 0.5 ps apart from the project's constraints on the lane.
# $(call level_views,LEVEL,FINAL_FOLDER,EXTRA_INPUTS)
define level_views
$(VIEWS)/$(1)/sce_$(1).v: $(2)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/sce_$(1)_%.spef: $(2)/6_final.odb flow/views/spef.tcl $(3)
	@mkdir -p $$(@D)
	$$(call run_layout,$(VIEW_ENV) LEVEL=$(1) RESULTS_DIR=$(abspath $(2)) CORNER=$$* OUT_SPEF=$$(abspath $$@),flow/views/spef.tcl,$(VIEWS)/logs/sce_$(1)_$$*_spef.log)

$(VIEWS)/$(1)/sce_$(1).%.sdc $(VIEWS)/logs/sce_$(1).%.slack: $(2)/6_final.def $(VIEWS)/$(1)/sce_$(1)_slow.spef \
		$(CONSTRAINT_DIR)/sce_$(1).%.sdc $(CONSTRAINT_DIR)/sce_$(1).common.sdc flow/views/sdc.tcl $(3)
	@mkdir -p $$(@D) $(VIEWS)/logs
	@echo "timing: sce_$(1) $$*"
	@env $(VIEW_ENV) LEVEL=$(1) RESULTS_DIR=$(abspath $(2)) SPEF=$(VIEWS)/$(1)/sce_$(1)_slow.spef \
		SDC_FILE=$(CONSTRAINT_DIR)/sce_$(1).$$*.sdc OUT_SDC=$(VIEWS)/$(1)/sce_$(1).$$*.sdc OUT_SLACK=$(VIEWS)/logs/sce_$(1).$$*.slack \
		$(TIMING_TOOL) -no_init -exit flow/views/sdc.tcl > $(VIEWS)/logs/sce_$(1)_$$*_sdc.log 2>&1 || \
		{ tail -n 40 $(VIEWS)/logs/sce_$(1)_$$*_sdc.log; exit 1; }

$(VIEWS)/logs/sce_$(1).%.reload: $(VIEWS)/$(1)/sce_$(1).%.sdc $(VIEWS)/$(1)/sce_$(1).v $(VIEWS)/$(1)/sce_$(1)_slow.spef \
		scripts/reload_sdc.tcl $(3)
	@env LEVEL=$(1) NETLIST=$(VIEWS)/$(1)/sce_$(1).v SPEF=$(VIEWS)/$(1)/sce_$(1)_slow.spef \
		LANE_LIB=$(VIEWS)/lane/sce_lane_slow.lib SDC_FILE=$$< OUT_SLACK=$$@.written \
		sta -no_init -no_splash -exit scripts/reload_sdc.tcl > $(VIEWS)/logs/sce_$(1)_$$*_reload.log 2>&1 || \
		{ tail -n 20 $(VIEWS)/logs/sce_$(1)_$$*_reload.log; exit 1; }
	@printf "sce_$(1) $$*: source constraints %s, written file in a plain timer %s\n" \
		"$$$$(cat $(VIEWS)/logs/sce_$(1).$$*.slack)" "$$$$(cat $$@.written)" > $$@.new
	@cat $$@.new
	@cmp -s $$@.written $(VIEWS)/logs/sce_$(1).$$*.slack || { echo "views: the written sce_$(1) $$* constraints time differently"; exit 1; }
	@mv $$@.new $$@

views-$(1): $(VIEWS)/$(1)/sce_$(1).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/sce_$(1)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/sce_$(1).$(mode).sdc $(VIEWS)/logs/sce_$(1).$(mode).slack $(VIEWS)/logs/sce_$(1).$(mode).reload) \
	$(VIEWS)/$(1)/sce_$(1).gds $(VIEWS)/$(1)/sce_$(1)_pins.txt $(VIEWS)/$(1)/sce_$(1)_scan.txt
endef

$(eval $(call level_views,lane,$(FINAL_LANE),))
$(eval $(call level_views,top,$(FINAL_TOP),$(LANE_ABSTRACTS)))

views-lane: $(LANE_ABSTRACTS) $(VIEWS)/tap_order.txt

views: views-lane views-top
	@cat $(VIEWS)/logs/*.reload
	@{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ', with changes')"; \
		echo "lane from $(abspath $(FINAL_LANE)), top from $(abspath $(FINAL_TOP))"; \
		cd $(VIEWS) && find . -type f ! -path './logs/*' ! -name manifest.txt | sort | xargs sha256sum; \
	} > $(VIEWS)/manifest.txt
	@echo "views: $(VIEWS)/manifest.txt"

# constraints check
# $(call check_constraints,LEVEL,FINAL_FOLDER,SDC,LOG)
check_constraints = mkdir -p $(dir $(4)) && \
	{ env LEVEL=$(1) NUM_CORES=4 LANE_VIEWS=$(abspath $(FINAL_LANE)) DATABASE=$(2)/6_final.odb SPEF=$(2)/6_final.spef \
		SDC_FILE=$(3) $(LAYOUT_TOOL) -exit scripts/check_constraints.tcl > $(4) 2>&1 || \
		echo "constraints: the session failed" >> $(4); } && \
	python3 scripts/check_constraints.py $(4)

check-constraints-lane: $(FINAL_LANE)/6_final.odb $(FINAL_LANE)/6_final.spef scripts/check_constraints.py
	status=0; for mode in $(VIEW_MODES); do \
		$(call check_constraints,lane,$(FINAL_LANE),$(CONSTRAINT_DIR)/sce_lane.$$mode.sdc,$(CHECKS)/constraints/sce_lane.$$mode.log) || status=1; \
	done; exit $$status

check-constraints-top: $(FINAL_TOP)/6_final.odb $(FINAL_TOP)/6_final.spef $(FINAL_LANE)/sce_lane.lef \
		$(FINAL_LANE)/sce_lane_shift_slow.lib scripts/check_constraints.py
	status=0; for mode in $(VIEW_MODES); do \
		$(call check_constraints,top,$(FINAL_TOP),$(CONSTRAINT_DIR)/sce_top.$$mode.sdc,$(CHECKS)/constraints/sce_top.$$mode.log) || status=1; \
	done; exit $$status

check-constraints:
	status=0; $(MAKE) check-constraints-lane || status=1; $(MAKE) check-constraints-top || status=1; exit $$status

# a copy of the lane's constraints with one synchronizer pin misspelled must be refused
MISSPELLED := $(CHECKS)/constraints/misspelled
test-check-constraints: $(FINAL_LANE)/6_final.odb $(FINAL_LANE)/6_final.spef
	$(call check_constraints,lane,$(FINAL_LANE),$(CONSTRAINT_DIR)/sce_lane.func.sdc,$(CHECKS)/constraints/good.log)
	rm -rf $(MISSPELLED) && mkdir -p $(MISSPELLED)
	cp $(CONSTRAINT_DIR)/sce_lane.*.sdc $(MISSPELLED)/
	sed -i 's/u_chain\.u_full_sync\./u_chain.u_ful_sync./' $(MISSPELLED)/sce_lane.common.sdc
	@if $(call check_constraints,lane,$(FINAL_LANE),$(MISSPELLED)/sce_lane.func.sdc,$(MISSPELLED)/check.log) \
		> $(MISSPELLED)/verdict.txt; then cat $(MISSPELLED)/verdict.txt; echo "check_constraints passed a misspelled pin"; exit 1; fi
	@cat $(MISSPELLED)/verdict.txt
	@grep -q "matches nothing: .*pin 'u_chain.u_ful_sync.stage\[0\]\*/D' not found" $(MISSPELLED)/verdict.txt || \
		{ echo "check_constraints failed for another reason"; exit 1; }
	@echo "check_constraints: misspelled pin refused as expected"

# a chain with one link broken must be refused
test-scan-table:
	@mkdir -p $(CHECKS)/scan_table
	python3 scripts/scan_table.py --level lane --netlist $(CASES)/scan_broken_link/good.v \
		--chains $(CASES)/scan_broken_link/scan_chains.txt --out $(CHECKS)/scan_table/good.txt
	@if python3 scripts/scan_table.py --level lane --netlist $(CASES)/scan_broken_link/bad.v \
		--chains $(CASES)/scan_broken_link/scan_chains.txt --out $(CHECKS)/scan_table/bad.txt > $(CHECKS)/scan_table/bad.log 2>&1; then \
		echo "scan_table passed a broken link"; exit 1; fi
	@grep -q "chain 0 reaches input scan_en" $(CHECKS)/scan_table/bad.log || \
		{ cat $(CHECKS)/scan_table/bad.log; echo "scan_table failed for another reason"; exit 1; }
	@echo "scan_table: broken link refused as expected"

test-own-checks: test-scan-table
