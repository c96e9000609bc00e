# HAND-OFF VIEWS
# Written from the routed and filled layout into build/views. Each view is
# rebuilt when the checksums of its inputs change, as the flow's stages are.
VIEW_LAYOUT ?= build/flow
VIEW_STAGE ?= final
VIEW_SIM_DIR ?= build/sims
VIEWS_DIR ?= build/views
VIEWS_SCRIPT := flow/views.tcl
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SPEF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
EXTRACTION_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

COPIED_VIEWS := $(VIEWS_DIR)/frd.gds $(VIEWS_DIR)/frd.v
SPEF_VIEWS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/frd_%.spef)
LIBERTY_VIEWS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/frd_%.lib)
VIEW_SDC := $(VIEWS_DIR)/constraints/frd_func.sdc $(VIEWS_DIR)/constraints/frd_140_func.sdc \
  $(VIEWS_DIR)/constraints/frd_func_body.sdc $(VIEWS_DIR)/constraints/frd_common.sdc

.PHONY: views view-check FORCE

# One layout session runs at a time, each on the flow's eight threads.
.NOTPARALLEL: views

views: $(COPIED_VIEWS) $(VIEWS_DIR)/frd.lef $(SPEF_CORNERS:%=$(VIEWS_DIR)/frd_%.spef) \
  $(LIBERTY_VIEWS) $(VIEWS_DIR)/frd.sdc $(VIEWS_DIR)/frd_140.sdc $(VIEWS_DIR)/frd_scan.txt $(VIEWS_DIR)/frd_bist.rst

# Each view opens with the commit of the checkout that wrote it and the
# stage that it was written from. GDS has no comment, so it goes without.
STAMP_SCRIPT := scripts/stamp_view.py
STAMP = $(PYTHON) $(STAMP_SCRIPT) --stage $(VIEW_STAGE) --database $(VIEW_LAYOUT)/final.odb

# LAYOUT AND NETLIST
# The netlist is written with the final database, which has the rule.
$(VIEWS_DIR)/frd.gds.key: $(VIEW_LAYOUT)/final.gds FORCE
	$(call update_key,$(VIEW_LAYOUT)/final.gds)

$(VIEWS_DIR)/frd.v.key: $(VIEW_LAYOUT)/final.odb FORCE
	$(call update_key,$(VIEW_LAYOUT)/final.v $(STAMP_SCRIPT))

$(VIEWS_DIR)/frd.gds: $(VIEWS_DIR)/frd.gds.key
	cp $(VIEW_LAYOUT)/final.gds $@

$(VIEWS_DIR)/frd.v: $(VIEWS_DIR)/frd.v.key
	cp $(VIEW_LAYOUT)/final.v $@
	$(STAMP) $@

# ABSTRACT
$(VIEWS_DIR)/frd.lef.key: $(VIEW_LAYOUT)/final.odb FORCE
	$(call update_key,$(VIEW_LAYOUT)/final.odb $(VIEWS_SCRIPT) $(STAMP_SCRIPT))

$(VIEWS_DIR)/frd.lef: $(VIEWS_DIR)/frd.lef.key
	VIEWS_TASK=abstract FLOW_BUILD=$(VIEW_LAYOUT) $(LAYOUT) $(VIEWS_SCRIPT) > $(VIEWS_DIR)/abstract.log 2>&1
	$(STAMP) $@

# PARASITICS
# One extraction serves every corner. The typical file is kept for the
# typical timing view.
$(VIEWS_DIR)/parasitics.key: $(VIEW_LAYOUT)/final.odb FORCE
	$(call update_key,$(VIEW_LAYOUT)/final.odb $(VIEWS_SCRIPT) $(EXTRACTION_RULES) $(STAMP_SCRIPT))

$(SPEF_VIEWS) &: $(VIEWS_DIR)/parasitics.key
	VIEWS_TASK=parasitics VIEWS_CORNERS="$(VIEW_CORNERS)" FLOW_BUILD=$(VIEW_LAYOUT) $(LAYOUT) $(VIEWS_SCRIPT) \
	  > $(VIEWS_DIR)/parasitics.log 2>&1
	for view in $(SPEF_VIEWS); do $(STAMP) $$view || exit 1; done

# TIMING MODELS AND CONSTRAINTS
# The driving cells name the slow library, and write_timing_model would count
# one into every input arc at every corner, so the views read the func
# constraints without them.
$(VIEW_SDC): $(VIEWS_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(LIBERTY_VIEWS:%=%.key): $(VIEWS_DIR)/frd_%.lib.key: $(VIEWS_DIR)/frd_%.spef $(VIEW_SDC) FORCE
	$(call update_key,$(VIEW_LAYOUT)/final.odb $(VIEWS_DIR)/frd_$*.spef $(VIEW_SDC) $(VIEWS_SCRIPT) $(STAMP_SCRIPT))

# Each corner is written in a session of its own.
$(LIBERTY_VIEWS): $(VIEWS_DIR)/frd_%.lib: $(VIEWS_DIR)/frd_%.lib.key
	VIEWS_TASK=timing VIEWS_CORNER=$* FLOW_BUILD=$(VIEW_LAYOUT) $(LAYOUT) $(VIEWS_SCRIPT) > $(VIEWS_DIR)/timing_$*.log 2>&1
	$(STAMP) $@

# The integrator's constraints, one file for each grade: the func mode as
# read at the slow corner, each port budget referred to a register clock
# pin, and no driving cells. frd.sdc is the specification's 130 MHz and
# frd_140.sdc the 140 MHz grade. The timing models are written from the
# 130 MHz constraints and serve both grades: written from the 140 MHz ones,
# the typical corner's model differed only in clk_core's minimum period
# (4.443 against 4.460 ns), every arc the same.
grade_sdc_frd := frd_func.sdc
grade_sdc_frd_140 := frd_140_func.sdc

$(VIEWS_DIR)/frd.sdc.key $(VIEWS_DIR)/frd_140.sdc.key: $(VIEWS_DIR)/%.sdc.key: $(VIEWS_DIR)/frd_slow_1p08V_125C.spef $(VIEW_SDC) FORCE
	$(call update_key,$(VIEW_LAYOUT)/final.odb $(VIEWS_DIR)/frd_slow_1p08V_125C.spef $(VIEW_SDC) $(VIEWS_SCRIPT) \
	  $(STAMP_SCRIPT))

$(VIEWS_DIR)/frd.sdc $(VIEWS_DIR)/frd_140.sdc: $(VIEWS_DIR)/%.sdc: $(VIEWS_DIR)/%.sdc.key
	VIEWS_TASK=constraints VIEWS_CORNER=slow_1p08V_125C VIEWS_GRADE_SDC=$(grade_sdc_$*) VIEWS_SDC_NAME=$*.sdc \
	  FLOW_BUILD=$(VIEW_LAYOUT) $(LAYOUT) $(VIEWS_SCRIPT) > $(VIEWS_DIR)/constraints_$*.log 2>&1
	$(STAMP) $@

# SCAN DESCRIPTION
# The chains are traced in the database from each scan_in port to its
# scan_out port. Their clocks, lengths and end registers must be those of the
# chain report that the scan shift testbench reads, and the pin settings
# those that it holds.
SCAN_VIEW_SCRIPT := flow/scan_view.tcl
SCAN_TESTBENCH := tests/netlist/frd_scan_tb.sv

$(VIEWS_DIR)/frd_scan.txt.key: $(VIEW_LAYOUT)/final.odb FORCE
	$(call update_key,$(VIEW_LAYOUT)/final.odb $(SCAN_VIEW_SCRIPT) constraints/frd_shift.sdc constraints/frd_common.sdc \
	  $(VIEW_LAYOUT)/reports/scan_chains.txt $(SCAN_TESTBENCH) scripts/check_scan_view.py $(STAMP_SCRIPT))

$(VIEWS_DIR)/frd_scan.txt: $(VIEWS_DIR)/frd_scan.txt.key
	VIEWS_DIR=$(VIEWS_DIR) FLOW_BUILD=$(VIEW_LAYOUT) $(LAYOUT) $(SCAN_VIEW_SCRIPT) > $(VIEWS_DIR)/scan.log 2>&1
	$(PYTHON) scripts/check_scan_view.py $@ $(VIEW_LAYOUT)/reports/scan_chains.txt $(SCAN_TESTBENCH)
	$(STAMP) $@

# BIST DESCRIPTION
# The macro of every fail map bit is traced in the database, and the rest is
# read from the RTL. The bit of the macro that the fault simulation breaks
# must be the one that it expects, and its figure for the length of a run is
# quoted when the simulation has run on this netlist.
BIST_VIEW_SCRIPT := flow/bist_view.tcl
BIST_LOG := $(VIEW_SIM_DIR)/bist/bist.log

$(VIEWS_DIR)/frd_bist.rst.key: $(VIEW_LAYOUT)/final.odb FORCE
	$(call update_key,$(VIEW_LAYOUT)/final.odb $(BIST_VIEW_SCRIPT) scripts/bist_description.py $(RTL) \
	  $(wildcard $(BIST_LOG)) $(STAMP_SCRIPT))

$(VIEWS_DIR)/frd_bist.rst: $(VIEWS_DIR)/frd_bist.rst.key
	VIEWS_DIR=$(VIEWS_DIR) FLOW_BUILD=$(VIEW_LAYOUT) $(LAYOUT) $(BIST_VIEW_SCRIPT) > $(VIEWS_DIR)/bist.log 2>&1
	$(PYTHON) scripts/bist_description.py $(VIEWS_DIR)/bist_map.txt $@ --fault-instance '$(BIST_FAULT_INSTANCE)' \
	  --fault-map $(BIST_FAULT_MAP) --simulation-log $(BIST_LOG) --netlist $(VIEW_LAYOUT)/final.v
	$(STAMP) $@

# TIMING VIEW CHECK
# Each Liberty view in a wrapper against the flat timing of the netlist view
# with its corner's parasitics, by port group, one corner to a session. The
# views are checked as they stand and are not rebuilt first.
VIEW_CHECK_DIR ?= build/view_check
STA ?= sta

view-check:
	$(PYTHON) scripts/view_check.py --views $(VIEWS_DIR) --out $(VIEW_CHECK_DIR) --corners "$(VIEW_CORNERS)" \
	  --sta $(STA) --threads 4

# DROP-IN CHECK
# The block must keep release 1.1.1's pin names, layers and shapes and its
# supply taps, so that the chip takes it in place of that release. On a copy
# of the abstract with one pin moved, the check must fail.
DROPIN_REFERENCE := tests/dropin/release_1_1_1.txt

.PHONY: dropin-check dropin-fault
dropin-check: $(VIEWS_DIR)/frd.lef
	$(PYTHON) scripts/block_pins.py $< signoff/frd_shared.toml --reference $(DROPIN_REFERENCE)

dropin-fault: $(VIEWS_DIR)/frd.lef
	$(PYTHON) tests/dropin/move_pin.py $< $(VIEWS_DIR)/fault/frd.lef
	@if $(PYTHON) scripts/block_pins.py $(VIEWS_DIR)/fault/frd.lef signoff/frd_shared.toml --reference $(DROPIN_REFERENCE); then \
	  echo "dropin-fault: the check passed an abstract with a moved pin"; exit 1; \
	else echo "dropin-fault: the check failed, as it must"; fi
