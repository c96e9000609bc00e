# REVISION 2
# A metal-only change on the layout of release 1.0. The register block answers
# OKAY at offsets that the register table does not name, and ID reads
# 0x46524402. The RTL and testbench changes are patches in eco/, applied to a
# copy under build/eco; the sources of release 1.0 stay as they are.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(RTL) $(sort $(wildcard tb/* tests/netlist/*))

.PHONY: eco-src eco-synth

# PATCHED COPY
eco-src: $(ECO_SRC)/ready

$(ECO_SRC)/key: FORCE
	$(call update_key,$(ECO_COPIED) $(ECO_PATCHES) $(SDC) design.json scripts/eco_design.py)

$(ECO_SRC)/ready: $(ECO_SRC)/key
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/constraints
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb constraints $(ECO_SRC)/
	cp -r tests/netlist $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py design.json $(ECO_SRC) > $(ECO_DIR)/design.json
	touch $@

# SYNTHESIS
# The sign-off reference of the ECO layout is release 1.0's synthesized
# netlist with the same patch (frd_patched.v): a fresh synthesis of the
# patched RTL settles the RTL's unknown values in unreachable states its own
# way (runs/eco_revision2.rst).
eco-synth: $(ECO_SYNTH)/frd_patched.v

$(ECO_SYNTH)/patched.key: $(SYNTH_DIR)/frd.v FORCE
	$(call update_key,$(SYNTH_DIR)/frd.key $(FLOW_COMMON) flow/eco_edits.tcl flow/eco_revision2_patch.tcl flow/eco_netlist.tcl)

$(ECO_SYNTH)/frd_patched.v: $(ECO_SYNTH)/patched.key
	FLOW_BUILD=$(ECO_SYNTH) FLOW_NETLIST=$(SYNTH_DIR)/frd.v FLOW_ECO_NETLIST=$@ $(LAYOUT) flow/eco_netlist.tcl \
	  > $(ECO_SYNTH)/frd_patched.log 2>&1

# LAYOUT
# The ECO script works on the final database of release 1.0 and writes its
# own database, DEF, netlist and constraints.
.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/final.odb

$(ECO_LAYOUT)/eco.key: $(FLOW_DIR)/final.odb FORCE
	$(call update_key,$(FLOW_DIR)/final.key $(FLOW_COMMON) $(SDC) flow/route_layers.tcl flow/eco_revision2.tcl flow/eco_edits.tcl \
	  flow/eco_revision2_patch.tcl flow/eco_physical.tcl)

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/eco.key
	FLOW_BUILD=$(ECO_LAYOUT) FLOW_ECO_START=$(FLOW_DIR)/final.odb $(LAYOUT) flow/eco_revision2.tcl > $(ECO_LAYOUT)/eco.log 2>&1
	cp $(FLOW_DIR)/reports/scan_chains.txt $(ECO_LAYOUT)/reports/

# GDS AND FILL
# The base layers, Activ fill included, stay as in release 1.0. Each metal
# layer is filled again on the ECO layout, and its new fill replaces the old
# one only around the wires that changed.
ECO_FILL_LAYERS := Metal1:8 Metal2:10 Metal3:30 Metal4:50 Metal5:67 TopMetal1:126

.PHONY: eco-final
eco-final: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.png

$(ECO_LAYOUT)/merged.gds: $(ECO_LAYOUT)/final.odb flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_LAYOUT)/final.def -rd gds_file=$@ -rd top=frd \
	  -rd layer_map=$(PLATFORM_VIEWS)/sg13g2.map -rd lef_files=$(subst $(space),$(comma),$(GDS_LEF)) \
	  -rd gds_views=$(subst $(space),$(comma),$(GDS_VIEWS)) > $(ECO_LAYOUT)/merge.log 2>&1

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/merged.gds $(FLOW_DIR)/final.gds flow/fill.py flow/eco_fill.py
	@mkdir -p $(ECO_LAYOUT)/fill/full
	for entry in $(ECO_FILL_LAYERS); do \
	  layer=$${entry%%:*}; number=$${entry##*:}; \
	  { $(KLAYOUT) -zz -r flow/fill.py -rd gds_file=$< -rd macros=$(subst $(space),$(comma),$(MACROS)) \
	      -rd layers=$$layer -rd fill_file=$(ECO_LAYOUT)/fill/full/$$layer.gds \
	    && $(KLAYOUT) -zz -r flow/eco_fill.py -rd layer=$$layer -rd number=$$number \
	      -rd start_gds=$(FLOW_DIR)/merged.gds -rd eco_gds=$< -rd start_fill=$(FLOW_DIR)/fill/$$layer.gds \
	      -rd eco_fill=$(ECO_LAYOUT)/fill/full/$$layer.gds -rd fill_file=$(ECO_LAYOUT)/fill/$$layer.gds; \
	  } > $(ECO_LAYOUT)/fill/$$layer.log 2>&1 & \
	done; wait
	cp $(FLOW_DIR)/fill/Activ.gds $(FLOW_DIR)/fill/Activ.gds.txt $(ECO_LAYOUT)/fill/
	$(KLAYOUT) -zz -r flow/fill.py -rd gds_file=$< -rd filled_file=$@ -rd report=$(ECO_LAYOUT)/reports/density.txt \
	  -rd parts=$(subst $(space),$(comma),$(foreach layer,Activ $(foreach entry,$(ECO_FILL_LAYERS),$(firstword $(subst :, ,$(entry)))),$(ECO_LAYOUT)/fill/$(layer).gds)) \
	  > $(ECO_LAYOUT)/fill.log 2>&1

$(ECO_LAYOUT)/final.png: $(ECO_LAYOUT)/final.odb flow/picture.tcl
	FLOW_DEF=$(ECO_LAYOUT)/final.def FLOW_PICTURE=$@ $(PICTURE) flow/picture.tcl > $(ECO_LAYOUT)/picture.log 2>&1

# CHECKS
# The project's own checks on the ECO layout: the equivalence proof of its
# netlist against the patched RTL, and the netlist simulations, whose scan
# chains are those of release 1.0.
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SIMS := SIM_DIR=build/sims/eco SIM_NETLIST=$(ECO_LAYOUT)/final.v \
  SCAN_NETLIST=$(ECO_LAYOUT)/final.v SCAN_CHAINS=$(ECO_LAYOUT)/reports/scan_chains.txt

.PHONY: eco-equivalence eco-sims eco-scan-sim eco-xcheck eco-bist-sim eco-density

# The proof takes release 1.0's synthesis stages, which lead to the gates that
# the ECO layout keeps, with the patched reference's logic before the four
# register bits that the patch changed. Without it, the stages hold the old
# logic there and the checker drops them (runs/eco_revision2.rst).
ECO_CHANGED_BITS := u_regs/axi_bresp[1] u_regs/axi_rresp[1] u_regs/axi_rdata[0] u_regs/axi_rdata[1]

eco-equivalence: $(ECO_LAYOUT)/final.odb $(ECO_SRC)/ready $(SYNTH_DIR)/frd.v
	$(MAKE) equivalence NETLIST=$(ECO_LAYOUT)/final.v EQ_RTL="$(ECO_RTL)" EQ_STAGES=$(SYNTH_DIR)/frd_stages \
	  EQ_GRAFT="$(ECO_CHANGED_BITS)" EQ_RUN=build/eq/eco

# On a copy of the netlist with the write error term's pin on its old net,
# the proof must find a difference.
.PHONY: eco-equivalence-fault
eco-equivalence-fault: $(ECO_LAYOUT)/final.odb $(ECO_SRC)/ready $(SYNTH_DIR)/frd.v
	$(PYTHON) tests/eco/wrong_connection.py $(ECO_LAYOUT)/final.v $(ECO_DIR)/fault/final.v
	@if $(MAKE) equivalence NETLIST=$(ECO_DIR)/fault/final.v EQ_RTL="$(ECO_RTL)" EQ_STAGES=$(SYNTH_DIR)/frd_stages \
	    EQ_GRAFT="$(ECO_CHANGED_BITS)" EQ_RUN=build/eq/eco_fault > $(ECO_DIR)/fault/equivalence.log 2>&1; then \
	  echo "eco-equivalence-fault: the proof passed a netlist with a wrong connection"; exit 1; \
	elif grep -q ": exit 1, " $(ECO_DIR)/fault/equivalence.log; then \
	  echo "eco-equivalence-fault: the proof found the difference, as it must"; \
	else echo "eco-equivalence-fault: the proof ended without finding the difference"; tail -n 3 $(ECO_DIR)/fault/equivalence.log; exit 1; fi

eco-sims: eco-scan-sim eco-xcheck eco-bist-sim

eco-scan-sim eco-xcheck eco-bist-sim: eco-%: $(ECO_LAYOUT)/final.odb
	$(MAKE) $* $(ECO_SIMS)

eco-density: $(ECO_LAYOUT)/final.gds
	$(PYTHON) scripts/check_density.py $(ECO_LAYOUT)/final.gds --out build/density_eco

# The spare figures left out the spares that the ECO used. On a copy whose
# spares near the register block are all taken, the physical check must fail.
.PHONY: eco-spares-fault
eco-spares-fault: $(ECO_LAYOUT)/final.odb
	FAULT_DB=$(ECO_LAYOUT)/final.odb FAULT_OUT=$(ECO_DIR)/spares_fault $(LAYOUT) tests/eco/spares_taken.tcl \
	  > $(ECO_DIR)/spares_fault.log 2>&1
	@if $(PYTHON) scripts/check_physical.py $(ECO_DIR)/spares_fault/physical.txt; then \
	  echo "eco-spares-fault: the physical check passed a layout without free spares near the register block"; exit 1; \
	else echo "eco-spares-fault: the physical check failed, as it must"; fi
