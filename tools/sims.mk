# NETLIST SIMULATION
# poppy compiles and runs a testbench in four states, with registers and
# memories starting unknown. The kit's cell models run without their specify
# blocks, so the netlist has no delays, and the SRAM models in their FUNCTIONAL
# form. A $error or $fatal gives exit status 1.
# $(call netlist_sim,TOP,FILES AND PLUSARGS)
netlist_sim = poppy sim -DFUNCTIONAL -nospecify --threads 4 --top $(1) $(2)

# LAYOUT NETLIST
# The flow writes DEF; OpenROAD writes its netlist for simulation.
WRITE_NETLIST = openroad -no_init -exit

# GATE CO-SIMULATION
# The lane and framer of the frozen commit, with the functional repairs of
# the commits in GATES_MENDS applied and their module names given the suffix _frozen, run
# beside the present ones on one random stimulus. The
# testbench stops at the first output or gated register that differs. The
# seeds run one after another, each on one simulation and one build thread.
# gate-cosim-fault gives the testbench a lane whose early-return counter gate
# has lost its event term, and passes only when every seed finds that
# difference.
GATES_DIR := build/gates
GATES_COMMIT := b6f6d00
GATES_MENDS := 93b9a0f 3bde9f9 4e217fc
GATES_SEEDS := 1 2 3
GATES_CYCLES := 300000
GATES_BENCH := tests/gates/frd_gates_tb.sv
GATES_RTL := $(filter-out rtl/frd.sv,$(sort $(wildcard rtl/*.sv)))
GATES_FROZEN := $(GATES_DIR)/frozen/frd_lane_frozen.sv $(GATES_DIR)/frozen/frd_framer_frozen.sv
gates_sim = poppy sim -DFUNCTIONAL -nospecify --threads 1 --build-threads 1 --top frd_gates_tb $(1)

$(GATES_DIR)/frozen/%_frozen.sv:
	@mkdir -p $(dir $@)
	@git show $(GATES_COMMIT):rtl/$*.sv > $@.base
	@rm -f $@.log; for mend in $(GATES_MENDS); do \
	  git diff $$mend~1 $$mend -- rtl/$*.sv > $@.diff; \
	  test -s $@.diff || continue; \
	  patch -s $@.base < $@.diff >> $@.log 2>&1 \
	    || { echo "gate-cosim: the repairs of $$mend do not apply to rtl/$*.sv of $(GATES_COMMIT)"; cat $@.log; exit 1; }; \
	done
	@sed 's/^module $* /module $*_frozen /' $@.base > $@.part
	@grep -q '^module $*_frozen ' $@.part || { echo "gate-cosim: no module $* in rtl/$*.sv of $(GATES_COMMIT)"; exit 1; }
	@mv $@.part $@

$(GATES_DIR)/fault/frd_lane.sv: rtl/frd_lane.sv tests/gates/wrong_enable.py
	@mkdir -p $(dir $@)
	@$(PYTHON) tests/gates/wrong_enable.py $< $@ > $(dir $@)wrong_enable.log 2>&1 || { cat $(dir $@)wrong_enable.log; exit 1; }

.PHONY: gate-cosim gate-cosim-fault

gate-cosim: $(GATES_FROZEN) $(GATES_BENCH)
	@mkdir -p $(GATES_DIR)/cosim; rm -f $(GATES_DIR)/cosim/seed*
	@start=$$(date +%s); verdict=PASS; \
	for seed in $(GATES_SEEDS); do \
	  log=$(GATES_DIR)/cosim/seed$$seed.log; \
	  if ! $(call gates_sim,$(SIM_MODELS) $(GATES_FROZEN) $(GATES_RTL) $(GATES_BENCH) +seed=$$seed +cycles=$(GATES_CYCLES)) \
	       > $$log 2>&1 || ! grep -q '^GATES PASS' $$log; then \
	    verdict="FAIL, $$(grep -m1 '^GATES FAIL' $$log || echo "seed $$seed without a verdict"), log $$log"; break; \
	  fi; \
	done; \
	echo "gate-cosim: $$verdict (seeds $(GATES_SEEDS), $(GATES_CYCLES) traffic cycles each, $$(( $$(date +%s) - start )) s)"; \
	test "$$verdict" = PASS

gate-cosim-fault: $(GATES_FROZEN) $(GATES_BENCH) $(GATES_DIR)/fault/frd_lane.sv
	@rm -f $(GATES_DIR)/fault/seed*
	@start=$$(date +%s); verdict=PASS; \
	for seed in $(GATES_SEEDS); do \
	  log=$(GATES_DIR)/fault/seed$$seed.log; \
	  if $(call gates_sim,$(SIM_MODELS) $(GATES_FROZEN) $(filter-out rtl/frd_lane.sv,$(GATES_RTL)) $(GATES_DIR)/fault/frd_lane.sv \
	       $(GATES_BENCH) +seed=$$seed +cycles=$(GATES_CYCLES)) > $$log 2>&1 \
	     || ! grep -q '^GATES FAIL .* cnt_early gated' $$log; then \
	    verdict="FAIL, seed $$seed missed the cnt_early difference, log $$log"; break; \
	  fi; \
	done; \
	[ "$$verdict" != PASS ] || verdict="PASS, every seed found the difference, seed $(firstword $(GATES_SEEDS)) $$(grep -m1 -o 'at [0-9.]* ns: .*' $(GATES_DIR)/fault/seed$(firstword $(GATES_SEEDS)).log)"; \
	echo "gate-cosim-fault: $$verdict ($$(( $$(date +%s) - start )) s)"; \
	case "$$verdict" in PASS*) ;; *) exit 1 ;; esac

# BIST STATUS CAPTURE
# The whole block's RTL with the kit's SRAM models, and a testbench that holds
# the TAP's done synchronizer one jtag_tck cycle late after each change and
# captures MBIST_STATUS scan after scan through three BIST runs, then holds
# each status synchronizer late in turn across core resets after a finished
# run. Older RTL lacks some synchronizers: STATUS_TB_NO_CLEARED_SYNC leaves out
# u_cleared_sync (release 2.1), and STATUS_TB_RUNNING_SYNC holds u_running_sync
# in place of u_started_sync (the RTL before 93b9a0f).
STATUS_DIR := build/bist_status
STATUS_BENCH := tests/bist_status/frd_bist_status_tb.sv
status_sim = poppy sim -DFUNCTIONAL -nospecify --threads 1 --build-threads 4 --top frd_bist_status_tb $(1)

.PHONY: bist-status bist-status-fault bist-status-reset-fault

bist-status: $(STATUS_BENCH)
	@mkdir -p $(STATUS_DIR)
	@start=$$(date +%s); log=$(STATUS_DIR)/bist_status.log; \
	if $(call status_sim,$(SIM_MODELS) $(sort $(wildcard rtl/*.sv)) $(STATUS_BENCH)) > $$log 2>&1 \
	   && grep -q '^MBIST_STATUS PASS' $$log; then \
	  verdict="PASS, $$(grep -m1 -o 'PASS: .*' $$log | cut -c7-)"; \
	else \
	  verdict="FAIL, $$(grep -m1 '^MBIST_STATUS FAIL' $$log || echo 'no verdict'), log $$log"; \
	fi; \
	echo "bist-status: $$verdict ($$(( $$(date +%s) - start )) s)"; \
	case "$$verdict" in PASS*) ;; *) exit 1 ;; esac

# The same testbench on the RTL before the BIST status repair of
# STATUS_MENDS must find a capture that reads neither running nor done.
STATUS_MENDS := 93b9a0f

bist-status-fault: $(STATUS_BENCH)
	@rm -rf $(STATUS_DIR)/fault; mkdir -p $(STATUS_DIR)/fault/rtl
	@for file in $$(git ls-tree --name-only $(STATUS_MENDS)~1 rtl/); do \
	  git show $(STATUS_MENDS)~1:$$file > $(STATUS_DIR)/fault/$$file; done
	@start=$$(date +%s); log=$(STATUS_DIR)/fault/bist_status.log; \
	$(call status_sim,-DSTATUS_TB_RUNNING_SYNC $(SIM_MODELS) $(STATUS_DIR)/fault/rtl/*.sv $(STATUS_BENCH)) > $$log 2>&1; \
	if grep -q '^MBIST_STATUS FAIL .*shows neither running nor done' $$log; then \
	  verdict="PASS, the RTL before $(STATUS_MENDS) fails as it must: $$(grep -m1 -o 'run [0-9]*, capture .*' $$log)"; \
	else \
	  verdict="FAIL, the RTL before $(STATUS_MENDS) showed no capture without running and done, log $$log"; \
	fi; \
	echo "bist-status-fault: $$verdict ($$(( $$(date +%s) - start )) s)"; \
	case "$$verdict" in PASS*) ;; *) exit 1 ;; esac

# The same testbench on the RTL before the status repair of STATUS_RESET_MENDS,
# which clears started and done together on a core reset, must find a capture
# that reads running after a core reset that followed a finished run.
STATUS_RESET_MENDS := 3bde9f9
STATUS_RESET_BEFORE := $(STATUS_RESET_MENDS)~1

bist-status-reset-fault: $(STATUS_BENCH)
	@rm -rf $(STATUS_DIR)/reset_fault; mkdir -p $(STATUS_DIR)/reset_fault/rtl
	@for file in $$(git ls-tree --name-only $(STATUS_RESET_BEFORE) rtl/); do \
	  git show $(STATUS_RESET_BEFORE):$$file > $(STATUS_DIR)/reset_fault/$$file; done
	@start=$$(date +%s); log=$(STATUS_DIR)/reset_fault/bist_status.log; \
	$(call status_sim,-DSTATUS_TB_NO_CLEARED_SYNC $(SIM_MODELS) $(STATUS_DIR)/reset_fault/rtl/*.sv $(STATUS_BENCH)) > $$log 2>&1; \
	if grep -q '^MBIST_STATUS FAIL .*shows running after the core reset' $$log; then \
	  verdict="PASS, the RTL of $(STATUS_RESET_BEFORE) fails as it must: $$(grep -m1 -o 'core reset [0-9]* .*shows running after.*' $$log)"; \
	else \
	  verdict="FAIL, the RTL of $(STATUS_RESET_BEFORE) showed no capture with running after a core reset, log $$log"; \
	fi; \
	echo "bist-status-reset-fault: $$verdict ($$(( $$(date +%s) - start )) s)"; \
	case "$$verdict" in PASS*) ;; *) exit 1 ;; esac
