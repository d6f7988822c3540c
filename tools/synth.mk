# synthesis with gatesyn, equivalence with eqcheck

SYN_DIR := build/syn
SYN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYN_CELL_LIBS := $(foreach vt,RVT LVT,$(wildcard $(SYN_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
EQ_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(SYN_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))

LANE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sce_lane.json"))["files"]))')
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth equivalence-lane

synth: $(SYN_DIR)/sce_lane/synth.v $(SYN_DIR)/sce_top/synth.v

$(SYN_DIR)/sce_lane/synth.v: tools/synth.tcl designs/sce_lane.json constraints/sce_lane.func.sdc constraints/sce_lane.common.sdc $(LANE_RTL)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl sce_lane $(@D) $(LANE_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(SYN_DIR)/sce_top/synth.v: tools/synth.tcl design.json constraints/sce_top.func.sdc constraints/sce_top.common.sdc $(TOP_RTL)
	mkdir -p $(@D)
	gatesyn tools/synth.tcl sce_top $(@D) $(TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# The netlist defaults to synthesis. CI passes the scan-stitched netlist of global placement, whose scan outputs
# are taken off both designs because the RTL drives them low. eqcheck refuses paths through a link and inputs in
# its own folder, so it runs in the real build folder with its inputs one level down.
EQ_LANE_NETLIST ?= $(SYN_DIR)/sce_lane/synth.v
EQ_LANE_DIR = $(realpath $(SYN_DIR))/eq_sce_lane

equivalence-lane: $(EQ_LANE_NETLIST) $(SYN_DIR)/sce_lane/synth.v tools/eqcheck_lane.yaml.in
	rm -rf $(EQ_LANE_DIR)
	mkdir -p $(EQ_LANE_DIR)/in
	cp -r $(SYN_DIR)/sce_lane/stages $(EQ_LANE_DIR)/in/stages
	gatesyn ref --top sce_lane $(addprefix --lib ,$(EQ_CELL_LIBS)) --remove-port scan_out -o $(EQ_LANE_DIR)/in/ref.v $(LANE_RTL)
	perl -0pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput(\s*\[1:0\]\s*)scan_out\s*;/wire$$1scan_out;/' $(EQ_LANE_NETLIST) > $(EQ_LANE_DIR)/in/netlist.v
	libs=$$(printf "'%s', " $(EQ_CELL_LIBS)); sed -e "s|@LIBS@|$${libs%, }|" tools/eqcheck_lane.yaml.in > $(EQ_LANE_DIR)/job.yaml
	cd $(EQ_LANE_DIR) && eqcheck --config job.yaml
