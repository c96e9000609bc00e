include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SYNTH_DIR := build/synth
FLOW_DIR := build/flow

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))

.PHONY: all synth synth-lane floorplan place cts route clean FORCE

all: place

# A stage reruns when the content of its inputs changes, not their dates. Each
# key file lists the checksums of a stage's inputs, with the key of the stage
# before it, and is rewritten only when that list changes.
define update_key
@mkdir -p $(dir $@)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(SYNTH_DIR)/frd.v
synth-lane: $(SYNTH_DIR)/frd_lane.v

$(SYNTH_DIR)/frd.key: FORCE
	$(call update_key,$(RTL) $(SDC) tools/synth.tcl)

$(SYNTH_DIR)/frd.v: $(SYNTH_DIR)/frd.key
	$(SYNTHESIZE) frd $(SYNTH_DIR) > $(SYNTH_DIR)/frd.log 2>&1
	tclsh flow/count_cells.tcl $@ > $(SYNTH_DIR)/frd_cells.rpt

$(SYNTH_DIR)/frd_lane.key: FORCE
	$(call update_key,$(RTL) tools/synth.tcl)

$(SYNTH_DIR)/frd_lane.v: $(SYNTH_DIR)/frd_lane.key
	$(SYNTHESIZE) frd_lane $(SYNTH_DIR) > $(SYNTH_DIR)/frd_lane.log 2>&1
	tclsh flow/count_cells.tcl $@ > $(SYNTH_DIR)/frd_lane_cells.rpt

# FLOORPLAN
# Outline, macros, pins, scan flops and power grid.
floorplan: $(FLOW_DIR)/floorplan.odb

$(FLOW_DIR)/floorplan.key: $(SYNTH_DIR)/frd.v FORCE
	$(call update_key,$(SYNTH_DIR)/frd.key $(SDC) flow/setup.tcl flow/stage.tcl flow/floorplan.tcl flow/scan.tcl flow/power.tcl)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.key
	FLOW_FROM=netlist FLOW_STEPS="floorplan scan power" FLOW_TO=floorplan \
	  $(LAYOUT) flow/stage.tcl > $(FLOW_DIR)/floorplan.log 2>&1

# PLACEMENT
place: $(FLOW_DIR)/placed.odb $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.key: $(FLOW_DIR)/floorplan.odb FORCE
	$(call update_key,$(FLOW_DIR)/floorplan.key flow/place.tcl)

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/placed.key
	FLOW_FROM=floorplan FLOW_STEPS="place" FLOW_TO=placed \
	  $(LAYOUT) flow/stage.tcl > $(FLOW_DIR)/placed.log 2>&1

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.odb flow/picture.tcl
	FLOW_DEF=$(FLOW_DIR)/placed.def FLOW_PICTURE=$@ $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# CLOCK TREE
cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts.key: $(FLOW_DIR)/placed.odb FORCE
	$(call update_key,$(FLOW_DIR)/placed.key flow/cts.tcl)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.key
	FLOW_FROM=placed FLOW_STEPS="cts" FLOW_TO=cts \
	  $(LAYOUT) flow/stage.tcl > $(FLOW_DIR)/cts.log 2>&1

# ROUTING
route: $(FLOW_DIR)/routed.odb

$(FLOW_DIR)/routed.key: $(FLOW_DIR)/cts.odb FORCE
	$(call update_key,$(FLOW_DIR)/cts.key flow/route.tcl)

$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/routed.key
	FLOW_FROM=cts FLOW_STEPS="route" FLOW_TO=routed \
	  $(LAYOUT) flow/stage.tcl > $(FLOW_DIR)/routed.log 2>&1

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# CHECKS
# The landing checks: the model's tests, the sign-off command's function
# checks, the flow as far as it goes, the floorplan check and the early
# sign-off of the placed design. Each step's verdict goes to build/checks.
SIGNOFF_CONFIG := signoff/frd.toml
PYTHON ?= python3
ODB_PYTHON = openroad -python -exit

.PHONY: test ci model-test function-check floorplan-check early-check flow-check

model-test:
	$(PYTHON) -m pytest -q model

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

floorplan-check: $(FLOW_DIR)/placed.odb
	$(ODB_PYTHON) scripts/check_floorplan.py -- $(FLOW_DIR)/floorplan.def --stage floorplan
	$(ODB_PYTHON) scripts/check_floorplan.py -- $(FLOW_DIR)/placed.def --stage placed

early-check: $(FLOW_DIR)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out build/signoff/early

flow-check:
	$(PYTHON) scripts/check_flow.py $(FLOW_DIR)

test ci:
	bash scripts/run_checks.sh
