# NETLIST SIMULATIONS
# The project's own gate-level runs: a scan shift through every chain, a check
# that no control output is unknown after reset, and the TAP with memory BIST.
# Each target fails on any error and prints one verdict line.
include tools/sims.mk

SIM_DIR := build/sims
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SIM_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(SIM_MACROS),$(SRAM_MODELS)/$(macro).v)

# The final netlist once the layout has written it, else the synthesized one.
SIM_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final.v) $(SYNTH_DIR)/frd.v)

.PHONY: sims scan-sim xcheck bist-sim
.NOTPARALLEL: sims

sims: scan-sim xcheck bist-sim

# SCAN SHIFT
# Chains are stitched after placement. The scan simulation takes the final
# netlist, else a netlist of the newest layout DEF. The chain report is written
# during placement, so every DEF from placement on has its chains. Without a
# stitched layout the target fails. The testbench can also run on a copy of the
# synthesized netlist with chains stitched for simulation alone:
#   make scan-sim SCAN_NETLIST=build/sims/stitched/frd.v SCAN_CHAINS=build/sims/stitched/scan_chains.txt
SCAN_REPORT := $(FLOW_DIR)/reports/scan_chains.txt
SCAN_DEFS := $(wildcard $(FLOW_DIR)/routed.def $(FLOW_DIR)/cts.def $(FLOW_DIR)/placed.def)
SCAN_LAYOUT := $(if $(and $(wildcard $(SCAN_REPORT)),$(SCAN_DEFS)),$(firstword $(shell ls -t $(SCAN_DEFS))))
SCAN_FLOW_NETLIST := $(firstword $(wildcard $(FLOW_DIR)/final.v $(FLOW_DIR)/routed.v $(FLOW_DIR)/cts.v))

ifneq ($(SCAN_FLOW_NETLIST),)
SCAN_NETLIST ?= $(SCAN_FLOW_NETLIST)
else ifneq ($(SCAN_LAYOUT),)
SCAN_NETLIST ?= $(SIM_DIR)/layout/$(notdir $(basename $(SCAN_LAYOUT))).v
else
SCAN_NETLIST ?= no-stitched-layout
endif
SCAN_CHAINS ?= $(SCAN_REPORT)

.PHONY: no-stitched-layout
no-stitched-layout:
	@echo "scan-sim: no stitched layout in $(FLOW_DIR) (its chains come with placement)"
	@exit 1

$(SIM_DIR)/layout/%.v: $(FLOW_DIR)/%.def scripts/def_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DEF=$< NETLIST_OUT=$@ $(WRITE_NETLIST) scripts/def_netlist.tcl > $(SIM_DIR)/layout/$*.log 2>&1

$(SIM_DIR)/stitched/frd.v: $(SYNTH_DIR)/frd.v scripts/stitch_netlist.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/stitch_netlist.py $< $@ $(SIM_DIR)/stitched/scan_chains.txt

$(SIM_DIR)/stitched/scan_chains.txt: $(SIM_DIR)/stitched/frd.v

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@echo "scan-sim: $(SCAN_NETLIST) with $(SCAN_CHAINS)"
	bash scripts/netlist_sim.sh $(SIM_DIR)/scan/scan.log SCAN \
	  $(call netlist_sim,frd_scan_tb,$(SIM_MODELS) $(SCAN_NETLIST) tests/netlist/frd_scan_tb.sv +chains=$(SCAN_CHAINS))

# UNKNOWN CONTROL OUTPUTS
xcheck: $(SIM_NETLIST)
	@echo "xcheck: $(SIM_NETLIST)"
	bash scripts/netlist_sim.sh $(SIM_DIR)/xcheck/xcheck.log XCHECK \
	  $(call netlist_sim,frd_xcheck_tb,$(SIM_MODELS) $(SIM_NETLIST) tests/netlist/frd_xcheck_tb.sv)

# MEMORY BIST
# The second run puts a model with a stuck read bit in place of one two-port
# 256x32 macro (a loop state memory), and BIST must flag that macro alone. Lane
# k's macros are map bits 4k to 4k+3 (reference, state A, state B, result), so
# lane 2's state B is bit 10.
BIST_FAULT_INSTANCE ?= \gen_lane[2].u_lane/u_state_b_ram/u_macro
BIST_FAULT_MAP ?= 000400

bist-sim: $(SIM_NETLIST)
	@echo "bist-sim: $(SIM_NETLIST), then with a stuck bit in $(BIST_FAULT_INSTANCE)"
	@mkdir -p $(SIM_DIR)/bist
	$(PYTHON) scripts/substitute_cell.py $< '$(BIST_FAULT_INSTANCE)' frd_sram_stuck_bit $(SIM_DIR)/bist/fault.v
	bash scripts/netlist_sim.sh $(SIM_DIR)/bist/bist.log BIST \
	  $(call netlist_sim,frd_bist_tb,$(SIM_MODELS) $(SIM_NETLIST) tests/netlist/frd_bist_tb.sv)
	bash scripts/netlist_sim.sh $(SIM_DIR)/bist/fault.log BIST \
	  $(call netlist_sim,frd_bist_tb,$(SIM_MODELS) $(SIM_DIR)/bist/fault.v tests/netlist/frd_sram_stuck_bit.sv tests/netlist/frd_bist_tb.sv +expected_fail=$(BIST_FAULT_MAP))
