# Change 1: lane hold, as an ECO on release 1.0's top

# The patch changes a copy of the sources under build/lane_hold/src, so the
# release's own sources and stages stay as they are. The ECO stage reads
# release 1.0's final top and writes the changed top under the names of the
# top's final stage, so that the layout checks, netlist simulations and
# views run on it with TOP_BUILD and the inputs below pointed there.
LANE_HOLD_PATCH := eco/lane_hold.patch
LANE_HOLD_TREE := rtl model tb tests doc designs
LANE_HOLD_SRC := build/lane_hold/src
LANE_HOLD_BUILD := build/roach_tsc_lane_hold
LANE_HOLD_STAMPS := $(LANE_HOLD_BUILD)/stamps
LANE_HOLD_LOGS := $(LANE_HOLD_BUILD)/logs
LANE_HOLD_RTL := $(addprefix $(LANE_HOLD_SRC)/,$(TOP_RTL))
LANE_HOLD_THREADS ?= 8
LANE_HOLD_ROUTE_THREADS ?= 14
LANE_HOLD_ENV := env TOP_THREADS=$(LANE_HOLD_THREADS) TOP_ROUTE_THREADS=$(LANE_HOLD_ROUTE_THREADS) \
  TILE_VIEWS=$(TILE_VIEWS) TOP_BUILD_DIR=$(TOP_BUILD) ECO_BUILD_DIR=$(LANE_HOLD_BUILD)
LANE_HOLD_CONFIG := signoff/roach_tsc_lane_hold.toml

.PHONY: lane-hold-src lane-hold-synth lane-hold lane-hold-signoff lane-hold-layout-checks lane-hold-sim-checks \
  lane-hold-views lane-hold-test

lane-hold-src: $(LANE_HOLD_SRC)/applied
lane-hold-synth: $(LANE_HOLD_BUILD)/1_synth.v
lane-hold: $(LANE_HOLD_BUILD)/6_final.gds $(LANE_HOLD_BUILD)/reports/roach_tsc_overview.png $(LANE_HOLD_BUILD)/reports/lane_hold_region.png

# Stage inputs by content
$(LANE_HOLD_STAMPS)/src.hash: FORCE
	@$(STAMP) $@ $(LANE_HOLD_PATCH) $$(find $(LANE_HOLD_TREE) -type f -not -path '*/__pycache__/*' | sort)
$(LANE_HOLD_STAMPS)/synth.hash: $(LANE_HOLD_STAMPS)/src.hash $(TOP_TILE_VIEWS) FORCE
	@$(STAMP) $@ $< $(TOP_TILE_VIEWS) $(TOP_FLOW)/synth.tcl flow/common/platform.tcl
$(LANE_HOLD_STAMPS)/logic.hash: FORCE
	@$(STAMP) $@ eco/lane_hold_logic.sv eco/synth_logic.tcl eco/logic_cells.py flow/common/platform.tcl
$(LANE_HOLD_STAMPS)/eco.hash: $(LANE_HOLD_STAMPS)/logic.hash $(TOP_STAMPS)/final.hash FORCE
	@$(STAMP) $@ $< $(TOP_STAMPS)/final.hash eco/lane_hold.tcl $(TOP_FLOW)/clock_tree.tcl flow/common/fill.tcl \
	  $(TOP_FLOW)/layout_settings.tcl constraints/roach_tsc.shift.sdc $(TOP_SDC) $(TOP_COMMON)
$(LANE_HOLD_STAMPS)/gds.hash: $(LANE_HOLD_STAMPS)/eco.hash $(TILE_VIEWS)/6_final.gds FORCE
	@$(STAMP) $@ $< $(TILE_VIEWS)/6_final.gds flow/common/gds.py

# Copy the sources and apply the patch
$(LANE_HOLD_SRC)/applied: $(LANE_HOLD_STAMPS)/src.hash
	@rm -rf $(LANE_HOLD_SRC)
	@mkdir -p $(LANE_HOLD_SRC)
	@cp -r $(LANE_HOLD_TREE) $(LANE_HOLD_SRC)/
	@patch -p1 -s -d $(LANE_HOLD_SRC) --no-backup-if-mismatch < $(LANE_HOLD_PATCH)
	@echo "LANE_HOLD patch applied to $(LANE_HOLD_SRC)"
	@touch $@

# Synthesize the patched top with the release's settings, and list the
# registers and clock gates that differ from release 1.0's netlist
$(LANE_HOLD_BUILD)/1_synth.v: $(LANE_HOLD_STAMPS)/synth.hash | $(LANE_HOLD_SRC)/applied $(TOP_BUILD)/1_synth.v
	@$(RUN) lane-hold-synth $(LANE_HOLD_LOGS)/1_synth.log env TOP_RTL="$(LANE_HOLD_RTL)" TILE_VIEWS=$(TILE_VIEWS) \
	  TOP_BUILD_DIR=$(LANE_HOLD_BUILD) $(YOSYS) -c $(TOP_FLOW)/synth.tcl
	@$(PYTHON_EXE) eco/netlist_difference.py $(TOP_BUILD)/1_synth.v $@ > $(LANE_HOLD_BUILD)/reports/synth_difference.txt
	@grep -v added $(LANE_HOLD_BUILD)/reports/synth_difference.txt

# Map the patch logic
$(LANE_HOLD_BUILD)/lane_hold_logic.cells: $(LANE_HOLD_STAMPS)/logic.hash
	@$(RUN) lane-hold-logic $(LANE_HOLD_LOGS)/logic.log env ECO_BUILD_DIR=$(LANE_HOLD_BUILD) $(YOSYS) -c eco/synth_logic.tcl
	@$(PYTHON_EXE) eco/logic_cells.py $(LANE_HOLD_BUILD)/lane_hold_logic.json $@

# Patch, place and route the changed top
$(LANE_HOLD_BUILD)/6_final.odb: $(LANE_HOLD_STAMPS)/eco.hash | $(LANE_HOLD_BUILD)/lane_hold_logic.cells $(TOP_BUILD)/6_final.odb
	@$(RUN) lane-hold-eco $(LANE_HOLD_LOGS)/6_eco.log $(LANE_HOLD_ENV) $(OPENROAD) -exit eco/lane_hold.tcl

$(LANE_HOLD_BUILD)/6_final.gds: $(LANE_HOLD_STAMPS)/gds.hash | $(LANE_HOLD_BUILD)/6_final.odb
	@$(RUN) lane-hold-gds $(LANE_HOLD_LOGS)/6_gds.log klayout -b -r flow/common/gds.py -rd design=roach_tsc \
	  -rd def_file=$(LANE_HOLD_BUILD)/6_final.def -rd out=$@ \
	  -rd lefs="$(ASAP7_LEFS) $(TILE_VIEWS)/farrow_tile.lef $(ASAP7)/lef/fakeram_256x64.lef" \
	  -rd gds="$(ASAP7_GDS) $(TILE_VIEWS)/6_final.gds" -rd allow_empty=fakeram_256x64
	@$(RUN) lane-hold-gds-picture $(LANE_HOLD_LOGS)/6_gds_picture.log klayout -b -r flow/common/gds_picture.py \
	  -rd gds=$@ -rd out=$(LANE_HOLD_BUILD)/reports/roach_tsc_routed.png -rd width=800

# Sign off the changed top
lane-hold-signoff: $(LANE_HOLD_BUILD)/6_final.gds $(LANE_HOLD_BUILD)/1_synth.v
	$(SIGNOFF) run $(LANE_HOLD_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/roach_tsc_lane_hold

# Run the own checks on the changed top
lane-hold-layout-checks:
	@$(MAKE) --no-print-directory layout-checks LAYOUT_TOP=build/signoff/roach_tsc_lane_hold \
	  LAYOUT_TOP_DB=$(LANE_HOLD_BUILD)/6_final.odb LAYOUT_OUT=build/layout_checks_lane_hold

lane-hold-sim-checks:
	@$(MAKE) --no-print-directory check-scan-top check-xprop check-latency SIM_TOP_NETLIST=$(LANE_HOLD_BUILD)/6_final.v SIM_BUILD=build/netlist_sims_lane_hold

lane-hold-views:
	@$(MAKE) --no-print-directory views check-views TOP_BUILD=$(LANE_HOLD_BUILD) VIEWS=build/views_lane_hold

# Test the patched copy: model, sequencer bench and top bench
lane-hold-test: $(LANE_HOLD_SRC)/applied
	python3 -m pytest -q -p no:cacheprovider $(LANE_HOLD_SRC)/model
	$(MAKE) --no-print-directory -C $(LANE_HOLD_SRC)/tests/sequencer
	$(SIGNOFF) run $(LANE_HOLD_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_roach_tsc_lane_hold

# Overview pictures of both tops
# Tiles, SRAMs and the top's own cells are drawn as filled boxes over the
# signal metals, with the supply mesh dimmed.
.PHONY: top-overview lane-hold-overview
top-overview: $(TOP_BUILD)/reports/roach_tsc_overview.png
lane-hold-overview: $(LANE_HOLD_BUILD)/reports/roach_tsc_overview.png

$(TOP_BUILD)/reports/roach_tsc_overview.png $(LANE_HOLD_BUILD)/reports/roach_tsc_overview.png: %/reports/roach_tsc_overview.png: \
    %/6_final.gds flow/common/overview_picture.py
	@mkdir -p $(@D)
	@$(RUN) overview-picture $*/logs/6_overview_picture.log klayout -b -r flow/common/overview_picture.py \
	  -rd gds=$< -rd out=$@ -rd width=800 -rd tile=farrow_tile -rd sram_lef=$(ASAP7)/lef/fakeram_256x64.lef

# Zoomed picture of the ECO region
# The rerouted nets' list comes with the database from the ECO stage.
.PHONY: lane-hold-picture
lane-hold-picture: $(LANE_HOLD_BUILD)/reports/lane_hold_region.png

$(LANE_HOLD_BUILD)/reports/lane_hold_region.png: $(LANE_HOLD_BUILD)/6_final.odb eco/picture_boxes.py eco/picture.py
	@mkdir -p $(@D)
	@$(RUN) lane-hold-picture-boxes $(LANE_HOLD_LOGS)/6_picture_boxes.log $(OPENROAD) -python -exit eco/picture_boxes.py \
	  $< $(LANE_HOLD_BUILD)/reports/6_rerouted_nets.txt $(@D)/lane_hold_region.tsv
	@$(RUN) lane-hold-picture $(LANE_HOLD_LOGS)/6_picture.log $(PYTHON_EXE) eco/picture.py $(@D)/lane_hold_region.tsv $@
	@grep -h '^PICTURE' $(LANE_HOLD_LOGS)/6_picture_boxes.log $(LANE_HOLD_LOGS)/6_picture.log
