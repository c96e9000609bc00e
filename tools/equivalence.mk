# EQUIVALENCE
# eqcheck proves a netlist equal to gatesyn's reference of the RTL. The default
# netlist is the newest one that the flow or synthesis wrote, so that a stage
# file left from an earlier run never stands in for the current flow.
EQ_CANDIDATES := $(wildcard $(FLOW_DIR)/final.v $(FLOW_DIR)/routed.v $(FLOW_DIR)/cts.v $(FLOW_DIR)/placed.v $(SYNTH_DIR)/frd.v)
NETLIST ?= $(firstword $(if $(EQ_CANDIDATES),$(shell ls -t $(EQ_CANDIDATES))) $(SYNTH_DIR)/frd.v)
EQ_RUN ?= build/eq/$(basename $(notdir $(NETLIST)))
# The RTL and the synthesis stages that guide the check.
EQ_RTL ?= $(RTL)
EQ_STAGES ?= $(SYNTH_DIR)/frd_stages
EQ_WALL ?= 900
EQ_RESETS ?=

# Libraries
# The same views as synthesis: the reference platform's first, then the kit's.
EQ_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
eq_view = $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(1) $(EQ_KIT)/sg13g2_stdcell/lib/$(1) $(EQ_KIT)/sg13g2_sram/lib/$(1)))
EQ_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
EQ_LIBS := $(call eq_view,sg13g2_stdcell_slow_1p08V_125C.lib) $(foreach macro,$(EQ_MACROS),$(call eq_view,$(macro)_slow_1p08V_125C.lib))

.PHONY: equivalence

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder behind build with its inputs in in/.
# Only exit 0 passes: exit 2 (no answer) fails the target like a difference.
equivalence: $(NETLIST) $(SYNTH_DIR)/frd.v
	@test $(words $(EQ_LIBS)) -eq 4 || { echo "eqcheck: a Liberty view is missing: $(EQ_LIBS)"; exit 1; }
	@mkdir -p $(EQ_RUN)/in
	@echo "eqcheck: $(NETLIST) in $(EQ_RUN)"
	set -e; run=$$(realpath $(EQ_RUN)); \
	gatesyn ref --top frd $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $$run/in/ref.findings -o $$run/in/ref.v $(EQ_RTL) > $$run/ref.log 2>&1 \
	  || { tail -n 20 $$run/ref.log; exit 1; }; \
	$(PYTHON) tools/eqcheck_job.py --run $$run --netlist $(NETLIST) \
	  $(addprefix --stages ,$(EQ_STAGES)) --wall $(EQ_WALL) $(addprefix --reset ,$(EQ_RESETS)) $(addprefix --lib ,$(EQ_LIBS)); \
	cd $$run; rm -f report.json difference.vcd; \
	status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h "Verdict:" run.log || tail -n 5 run.log; \
	echo "eqcheck: exit $$status, report in $$run/report.json"; \
	exit $$status

# On a copy of the final netlist with one register's data pin on another
# register's data net, the proof must end NOT-EQUIVALENT (exit 1).
.PHONY: equivalence-fault
equivalence-fault: $(FLOW_DIR)/final.odb $(SYNTH_DIR)/frd.v
	$(PYTHON) tests/equivalence/wrong_connection.py $(FLOW_DIR)/final.v build/eq/fault_netlist/final.v
	@if $(MAKE) equivalence NETLIST=build/eq/fault_netlist/final.v EQ_RUN=build/eq/fault > build/eq/fault.log 2>&1; then \
	  echo "equivalence-fault: the proof passed a netlist with a wrong connection"; exit 1; \
	elif grep -q "^eqcheck: exit 1, " build/eq/fault.log; then \
	  grep -h "Verdict:" build/eq/fault.log; \
	  echo "equivalence-fault: the proof found the difference, as it must"; \
	else echo "equivalence-fault: the proof ended without finding the difference"; tail -n 3 build/eq/fault.log; exit 1; fi
