include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SYNTH_DIR := build/synth
FLOW_DIR := build/flow

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))

.PHONY: all synth synth-lane floorplan place cts route final clean FORCE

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
FLOW_COMMON := flow/setup.tcl flow/stage.tcl flow/summary.tcl

floorplan: $(FLOW_DIR)/floorplan.odb

$(FLOW_DIR)/floorplan.key: $(SYNTH_DIR)/frd.v FORCE
	$(call update_key,$(SYNTH_DIR)/frd.key $(SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl flow/power.tcl)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.key
	FLOW_FROM=netlist FLOW_STEPS="floorplan scan power" FLOW_TO=floorplan \
	  $(LAYOUT) flow/stage.tcl > $(FLOW_DIR)/floorplan.log 2>&1

# PLACEMENT
# Placement, scan chains by location, spare cells and repair.
place: $(FLOW_DIR)/placed.odb $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.key: $(FLOW_DIR)/floorplan.odb FORCE
	$(call update_key,$(FLOW_DIR)/floorplan.key flow/place.tcl flow/scan_chains.tcl flow/trees.tcl flow/spares.tcl flow/spare_coverage.tcl flow/ties.tcl flow/route_layers.tcl)

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/placed.key
	FLOW_FROM=floorplan FLOW_STEPS="place" FLOW_TO=placed \
	  $(LAYOUT) flow/stage.tcl > $(FLOW_DIR)/placed.log 2>&1

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.odb flow/picture.tcl
	FLOW_DEF=$(FLOW_DIR)/placed.def FLOW_PICTURE=$@ $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# CLOCK TREE
cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts.key: $(FLOW_DIR)/placed.odb FORCE
	$(call update_key,$(FLOW_DIR)/placed.key flow/cts.tcl flow/scan_order.tcl)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.key
	FLOW_FROM=placed FLOW_STEPS="cts" FLOW_TO=cts \
	  $(LAYOUT) flow/stage.tcl > $(FLOW_DIR)/cts.log 2>&1

# ROUTING
# Global route, decap, antenna repair, detailed route and fill cells.
route: $(FLOW_DIR)/routed.odb

$(FLOW_DIR)/routed.key: $(FLOW_DIR)/cts.odb FORCE
	$(call update_key,$(FLOW_DIR)/cts.key flow/route.tcl flow/route_layers.tcl $(FLOW_ROUTED_REPAIR))

$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/routed.key
	FLOW_FROM=cts FLOW_STEPS="route" FLOW_TO=routed \
	  $(LAYOUT) flow/stage.tcl > $(FLOW_DIR)/routed.log 2>&1

# FINAL
# Hand-off views, extracted timing, the merged GDS with density fill and a
# picture of the layout.
KLAYOUT ?= klayout
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
macro_view = $(firstword $(wildcard $(PLATFORM_VIEWS)/$(1)/$(2) $(KIT_VIEWS)/sg13g2_sram/$(1)/$(2)))
comma := ,
empty :=
space := $(empty) $(empty)
GDS_LEF := $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(call macro_view,lef,$(macro).lef))
GDS_VIEWS := $(KIT_VIEWS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(MACROS),$(call macro_view,gds,$(macro).gds))

final: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png

$(FLOW_DIR)/final.key: $(FLOW_DIR)/routed.odb FORCE
	$(call update_key,$(FLOW_DIR)/routed.key flow/final.tcl flow/spare_coverage.tcl)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.key
	FLOW_FROM=routed FLOW_STEPS="final" FLOW_TO=final \
	  $(LAYOUT) flow/stage.tcl > $(FLOW_DIR)/final.log 2>&1

$(FLOW_DIR)/merged.gds: $(FLOW_DIR)/final.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ -rd top=frd \
	  -rd layer_map=$(PLATFORM_VIEWS)/sg13g2.map -rd lef_files=$(subst $(space),$(comma),$(GDS_LEF)) \
	  -rd gds_views=$(subst $(space),$(comma),$(GDS_VIEWS)) > $(FLOW_DIR)/merge.log 2>&1

# Each layer is filled in a run of its own, seven side by side, and the parts
# are then added to the layout.
FILL_LAYERS := Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/merged.gds flow/fill.py
	@mkdir -p $(FLOW_DIR)/fill
	for layer in $(FILL_LAYERS); do \
	  $(KLAYOUT) -zz -r flow/fill.py -rd gds_file=$< -rd macros=$(subst $(space),$(comma),$(MACROS)) \
	    -rd layers=$$layer -rd fill_file=$(FLOW_DIR)/fill/$$layer.gds > $(FLOW_DIR)/fill/$$layer.log 2>&1 & \
	done; wait
	$(KLAYOUT) -zz -r flow/fill.py -rd gds_file=$< -rd filled_file=$@ -rd report=$(FLOW_DIR)/reports/density.txt \
	  -rd parts=$(subst $(space),$(comma),$(foreach layer,$(FILL_LAYERS),$(FLOW_DIR)/fill/$(layer).gds)) > $(FLOW_DIR)/fill.log 2>&1

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	FLOW_DEF=$(FLOW_DIR)/final.def FLOW_PICTURE=$@ $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1

# LAYOUT FIGURES
# Placed cells by class, and hold buffers by path class and clock branch.
.PHONY: layout-figures
layout-figures: $(FLOW_DIR)/final.odb
	python3 scripts/placed_cells.py $(FLOW_DIR)/final.def $(subst $(space),$(comma),$(MACROS)) --most-ties 1000 \
	  > $(FLOW_DIR)/reports/placed_cells.txt
	FLOW_BUILD=$(FLOW_DIR) $(LAYOUT) scripts/hold_buffers.tcl > $(FLOW_DIR)/reports/hold_buffers.log 2>&1

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

include sims.mk

include tools/equivalence.mk
include views.mk
include breakdown.mk

# CHECKS
# The landing checks: the model's tests, the sign-off command's function
# checks, the flow as far as it goes, the floorplan check and the early
# sign-off of the placed design. Each step's verdict goes to build/checks.
SIGNOFF_CONFIG := signoff/frd.toml
PYTHON ?= python3
ODB_PYTHON = openroad -python -exit

.PHONY: test ci signoff model-test function-check function-check-140 floorplan-check early-check flow-check density-check

model-test:
	$(PYTHON) -m pytest -q model

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The testbench at 140 MHz, whose runs that overrun the framer's bandwidth
# are listed in signoff/pending.
function-check-140:
	signoff run signoff/frd_140.toml --only lock,design,bench --out build/signoff/function_140

floorplan-check: $(FLOW_DIR)/placed.odb
	$(ODB_PYTHON) scripts/check_floorplan.py -- $(FLOW_DIR)/floorplan.def --stage floorplan
	$(ODB_PYTHON) scripts/check_floorplan.py -- $(FLOW_DIR)/placed.def --stage placed

early-check: $(FLOW_DIR)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out build/signoff/early

flow-check:
	$(PYTHON) scripts/check_flow.py $(FLOW_DIR)

density-check:
	$(PYTHON) scripts/check_density.py $(FLOW_DIR)/final.gds --out build/density

test ci:
	bash scripts/run_checks.sh

# The whole sign-off from a clean checkout: every stage to the filled GDS,
# then the sign-off command and the project's own checks.
signoff: final
	bash scripts/run_signoff.sh

# EARLIER RELEASES
# Each release is rebuilt and signed off from its own commit, in a worktree
# under build/releases: `make release-1.0` or `make release-1.1.1`.
RELEASE_COMMIT_1.0 := 466bc14
RELEASE_COMMIT_1.1.1 := 7b5f5ec

.PHONY: release-1.0 release-1.1.1
release-1.0 release-1.1.1: release-%:
	rm -rf build/releases/$*
	git worktree prune
	git worktree add --detach build/releases/$* $(RELEASE_COMMIT_$*)
	$(MAKE) -C build/releases/$* signoff
