# Layout breakdown of a finished build: cells added by the flow, tie cells,
# the fanout floor of the netlist and power by class.
BREAKDOWN_DIR ?= build/breakdown
BREAKDOWN_STAGES ?= floorplan placed cts routed final
BREAKDOWN_NETLIST ?= build/synth/frd.v
BREAKDOWN_SIGNOFF ?= build/signoff/frd
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
BREAKDOWN_LEFS = $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
BREAKDOWN_POWER_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib:$(BREAKDOWN_SIGNOFF)/power/macro0.lib:$(BREAKDOWN_SIGNOFF)/power/macro1.lib:$(BREAKDOWN_SIGNOFF)/power/macro2.lib

breakdown: $(BREAKDOWN_DIR)/repair.txt $(BREAKDOWN_DIR)/ties.txt $(BREAKDOWN_DIR)/fanout.txt $(BREAKDOWN_DIR)/power.txt

$(BREAKDOWN_DIR)/repair.txt:
	mkdir -p $(BREAKDOWN_DIR)
	python3 scripts/repair_breakdown.py $(foreach stage,$(BREAKDOWN_STAGES),--stage $(stage) build/flow/$(stage).def) \
	  --netlist $(BREAKDOWN_NETLIST) --lef $(BREAKDOWN_LEFS) --buffers $(BREAKDOWN_DIR)/buffers.tsv > $@

$(BREAKDOWN_DIR)/ties.txt:
	mkdir -p $(BREAKDOWN_DIR)
	python3 scripts/tie_breakdown.py --layout build/flow/final.def --netlist $(BREAKDOWN_NETLIST) --lef $(BREAKDOWN_LEFS) > $@

$(BREAKDOWN_DIR)/fanout.txt:
	mkdir -p $(BREAKDOWN_DIR)
	python3 scripts/fanout_floor.py --netlist $(BREAKDOWN_NETLIST) --lef $(BREAKDOWN_LEFS) > $@

$(BREAKDOWN_DIR)/instances.tsv:
	mkdir -p $(BREAKDOWN_DIR)
	POWER_LIBS=$(BREAKDOWN_POWER_LIBS) POWER_DB=$(BREAKDOWN_SIGNOFF)/layout/final.odb \
	POWER_SPEF=$(BREAKDOWN_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	POWER_ACTIVITY=$(BREAKDOWN_SIGNOFF)/activity/activity.tcl POWER_PORTS=$(BREAKDOWN_SIGNOFF)/power/ports.sdc \
	POWER_OUT=$@ openroad -no_splash -no_init -threads 1 -exit scripts/power_instances.tcl > $(BREAKDOWN_DIR)/power.log

$(BREAKDOWN_DIR)/power.txt: $(BREAKDOWN_DIR)/instances.tsv $(BREAKDOWN_DIR)/repair.txt
	python3 scripts/power_classes.py --power $< --netlist $(BREAKDOWN_NETLIST) --buffers $(BREAKDOWN_DIR)/buffers.tsv > $@

.PHONY: breakdown
