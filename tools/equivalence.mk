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

# RTL AGAINST THE FROZEN RTL
# The working tree's RTL is proved against the RTL frozen at EQ_FROZEN, which
# git gives into the run folder. eqcheck takes no word cells in a candidate, so
# gatesyn lowers both sides to generic gates with every register kept under
# its own name, and the paired job compares these register by register with
# each clock gate taken as its registers' enable. The job from reset compares
# them again with free registers, and frozen_lowered checks the frozen gate
# form against gatesyn's reference of its text. The same check of the
# present gate form (current_lowered) left 212 datapath compare points open
# after 3,600 s, so it is not in the default list; the final netlist is
# proved against the present RTL by the equivalence target. The frozen side
# takes the functional repairs of the commits in EQ_MENDS as patches, in
# order, so that only the clock gates stand between the two sides.
EQ_FROZEN ?= b6f6d00
EQ_MENDS ?= 93b9a0f 3bde9f9 4e217fc
EQ_CURRENT_RTL ?= $(EQ_RTL)
EQ_RTL_RUN ?= build/eq/rtl
EQ_RTL_WALL ?= 1800
EQ_RTL_JOBS ?= paired:frozen.gates.v:current.gates.v:paired \
	reset:frozen.gates.v:current.gates.v:reset \
	frozen_lowered:frozen.v:frozen.gates.v:replace
EQ_LOWER = "read_liberty {$(abspath $(EQ_LIBS))}" "read_rtl -top frd [glob $$run/$$side/*.sv]" \
	"set_register_policy keep" "set_keep_registers" "set_thread_count 4" \
	"synthesize -dump blast=$$run/in/$$side.gates.v -stop_after blast"

.PHONY: rtl-equivalence rtl-equivalence-fault

# Every job runs even after one fails; only exit 0 of each passes.
rtl-equivalence:
	@test $(words $(EQ_LIBS)) -eq 4 || { echo "eqcheck: a Liberty view is missing: $(EQ_LIBS)"; exit 1; }
	@rm -rf $(EQ_RTL_RUN)
	@mkdir -p $(EQ_RTL_RUN)/in $(EQ_RTL_RUN)/frozen $(EQ_RTL_RUN)/current
	@echo "eqcheck: $(EQ_FROZEN) against $(firstword $(EQ_CURRENT_RTL)) .. in $(EQ_RTL_RUN)"
	set -e; run=$$(realpath $(EQ_RTL_RUN)); \
	for file in $$(git ls-tree --name-only $(EQ_FROZEN) rtl/); do \
	  git show $(EQ_FROZEN):$$file > $$run/frozen/$$(basename $$file); done; \
	for mend in $(EQ_MENDS); do \
	  git diff $$mend~1 $$mend -- rtl/ | patch -s -p2 -d $$run/frozen >> $$run/mends.log 2>&1 \
	    || { echo "eqcheck: the repairs of $$mend do not apply to $(EQ_FROZEN)"; cat $$run/mends.log; exit 1; }; \
	done; \
	cp $(EQ_CURRENT_RTL) $$run/current/; \
	diff -ru $$run/frozen $$run/current > $$run/rtl.diff || true; \
	for side in frozen current; do \
	  gatesyn ref --top frd $(addprefix --lib ,$(EQ_LIBS)) --findings $$run/in/$$side.findings \
	    -o $$run/in/$$side.v $$run/$$side/*.sv > $$run/$$side.ref.log 2>&1 \
	    || { tail -n 20 $$run/$$side.ref.log; exit 1; }; \
	  gatesyn -e $(EQ_LOWER) > $$run/$$side.gates.log 2>&1 || { tail -n 20 $$run/$$side.gates.log; exit 1; }; \
	done; \
	cd $$run; failed=0; \
	for job in $(EQ_RTL_JOBS); do \
	  set -- $$(echo $$job | tr : ' '); \
	  $(PYTHON) $(CURDIR)/tools/eqcheck_job.py --run $$run --name $$1 --golden $$2 --candidate $$3 --claim $$4 \
	    --wall $(EQ_RTL_WALL) $(addprefix --lib ,$(abspath $(EQ_LIBS))); \
	  status=0; eqcheck --config $$1.yaml > $$1.run.log 2>&1 || status=$$?; \
	  echo "eqcheck $$1: exit $$status, $$(grep -h "Verdict:" $$1.run.log | sed 's/.*Verdict: //')"; \
	  test $$status -eq 0 || failed=1; \
	done; \
	exit $$failed

# A copy of the RTL in which the drop counter's clock gate misses its event
# must end NOT-EQUIVALENT (exit 1). The paired job cannot give exit 1 here,
# because a clock gate taken as an enable does not show a difference for
# certain, so the job from reset decides.
EQ_RTL_FAULT_RUN ?= build/eq/rtl_fault

rtl-equivalence-fault:
	@rm -rf $(EQ_RTL_FAULT_RUN).rtl
	@mkdir -p $(EQ_RTL_FAULT_RUN).rtl
	cp $(EQ_RTL) $(EQ_RTL_FAULT_RUN).rtl/
	$(PYTHON) tests/equivalence/wrong_enable.py rtl/frd_lane.sv $(EQ_RTL_FAULT_RUN).rtl/frd_lane.sv
	@if $(MAKE) --no-print-directory rtl-equivalence EQ_CURRENT_RTL="$(addprefix $(EQ_RTL_FAULT_RUN).rtl/,$(notdir $(EQ_RTL)))" \
	    EQ_RTL_RUN=$(EQ_RTL_FAULT_RUN) EQ_RTL_JOBS="reset:frozen.gates.v:current.gates.v:reset" > $(EQ_RTL_FAULT_RUN).log 2>&1; then \
	  echo "rtl-equivalence-fault: the proof passed a wrong clock gate enable"; exit 1; \
	elif grep -q "^eqcheck reset: exit 1, " $(EQ_RTL_FAULT_RUN).log; then \
	  grep -h "^eqcheck reset:" $(EQ_RTL_FAULT_RUN).log; \
	  echo "rtl-equivalence-fault: the proof found the difference, as it must"; \
	else echo "rtl-equivalence-fault: the proof ended without finding the difference"; tail -n 3 $(EQ_RTL_FAULT_RUN).log; exit 1; fi
