# HAND-OFF VIEWS
# Written from the routed and filled layout into build/views. Each view is
# rebuilt when the checksums of its inputs change, as the flow's stages are.
FLOW_DIR ?= build/flow
VIEWS_DIR := build/views
VIEWS_SCRIPT := flow/views.tcl
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SPEF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
EXTRACTION_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

COPIED_VIEWS := $(VIEWS_DIR)/frd.gds $(VIEWS_DIR)/frd.v
SPEF_VIEWS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/frd_%.spef)
LIBERTY_VIEWS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/frd_%.lib)
VIEW_SDC := $(VIEWS_DIR)/constraints/frd_func.sdc $(VIEWS_DIR)/constraints/frd_common.sdc

.PHONY: views FORCE

# One layout session runs at a time, each on the flow's eight threads.
.NOTPARALLEL: views

views: $(COPIED_VIEWS) $(VIEWS_DIR)/frd.lef $(SPEF_CORNERS:%=$(VIEWS_DIR)/frd_%.spef) \
  $(LIBERTY_VIEWS) $(VIEWS_DIR)/frd.sdc

# LAYOUT AND NETLIST
# The netlist is written with the final database, which has the rule.
$(VIEWS_DIR)/frd.gds.key: $(FLOW_DIR)/final.gds FORCE
	$(call update_key,$(FLOW_DIR)/final.gds)

$(VIEWS_DIR)/frd.v.key: $(FLOW_DIR)/final.odb FORCE
	$(call update_key,$(FLOW_DIR)/final.v)

$(COPIED_VIEWS): $(VIEWS_DIR)/frd.%: $(VIEWS_DIR)/frd.%.key
	cp $(FLOW_DIR)/final.$* $@

# ABSTRACT
$(VIEWS_DIR)/frd.lef.key: $(FLOW_DIR)/final.odb FORCE
	$(call update_key,$(FLOW_DIR)/final.odb $(VIEWS_SCRIPT))

$(VIEWS_DIR)/frd.lef: $(VIEWS_DIR)/frd.lef.key
	VIEWS_TASK=abstract $(LAYOUT) $(VIEWS_SCRIPT) > $(VIEWS_DIR)/abstract.log 2>&1

# PARASITICS
# One extraction serves every corner. The typical file is kept for the
# typical timing view.
$(VIEWS_DIR)/parasitics.key: $(FLOW_DIR)/final.odb FORCE
	$(call update_key,$(FLOW_DIR)/final.odb $(VIEWS_SCRIPT) $(EXTRACTION_RULES))

$(SPEF_VIEWS) &: $(VIEWS_DIR)/parasitics.key
	VIEWS_TASK=parasitics VIEWS_CORNERS="$(VIEW_CORNERS)" $(LAYOUT) $(VIEWS_SCRIPT) \
	  > $(VIEWS_DIR)/parasitics.log 2>&1

# TIMING MODELS AND CONSTRAINTS
# The driving cells name the slow library, and write_timing_model would count
# one into every input arc at every corner, so the views read the func
# constraints without them.
$(VIEW_SDC): $(VIEWS_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(LIBERTY_VIEWS:%=%.key): $(VIEWS_DIR)/frd_%.lib.key: $(VIEWS_DIR)/frd_%.spef $(VIEW_SDC) FORCE
	$(call update_key,$(FLOW_DIR)/final.odb $(VIEWS_DIR)/frd_$*.spef $(VIEW_SDC) $(VIEWS_SCRIPT))

# Each corner is written in a session of its own.
$(LIBERTY_VIEWS): $(VIEWS_DIR)/frd_%.lib: $(VIEWS_DIR)/frd_%.lib.key
	VIEWS_TASK=timing VIEWS_CORNER=$* $(LAYOUT) $(VIEWS_SCRIPT) > $(VIEWS_DIR)/timing_$*.log 2>&1

# The integrator's constraints: the func mode as read at the slow corner,
# each port budget referred to a register clock pin, and no driving cells.
$(VIEWS_DIR)/frd.sdc.key: $(VIEWS_DIR)/frd_slow_1p08V_125C.spef $(VIEW_SDC) FORCE
	$(call update_key,$(FLOW_DIR)/final.odb $(VIEWS_DIR)/frd_slow_1p08V_125C.spef $(VIEW_SDC) $(VIEWS_SCRIPT))

$(VIEWS_DIR)/frd.sdc: $(VIEWS_DIR)/frd.sdc.key
	VIEWS_TASK=constraints VIEWS_CORNER=slow_1p08V_125C $(LAYOUT) $(VIEWS_SCRIPT) > $(VIEWS_DIR)/constraints.log 2>&1
