# Change 3: correlator phase step, as an ECO on release 1.1's changed top

# The patch applies to a copy of the lane hold sources, so releases 1.0 and
# 1.1 stay as they are. The ECO stage reads release 1.1's changed top and
# writes the mended top under the names of the top's final stage.
PHASE_STEP_PATCH := eco/phase_step.patch
PHASE_STEP_SRC := build/phase_step/src
PHASE_STEP_BUILD := build/roach_tsc_phase_step
PHASE_STEP_STAMPS := $(PHASE_STEP_BUILD)/stamps
PHASE_STEP_LOGS := $(PHASE_STEP_BUILD)/logs
PHASE_STEP_RTL := $(addprefix $(PHASE_STEP_SRC)/,$(TOP_RTL))
PHASE_STEP_THREADS ?= 8
PHASE_STEP_ROUTE_THREADS ?= 14
PHASE_STEP_ENV := env TOP_THREADS=$(PHASE_STEP_THREADS) TOP_ROUTE_THREADS=$(PHASE_STEP_ROUTE_THREADS) \
  TILE_VIEWS=$(TILE_VIEWS) TOP_BUILD_DIR=$(LANE_HOLD_BUILD) ECO_BUILD_DIR=$(PHASE_STEP_BUILD)
PHASE_STEP_CONFIG := signoff/roach_tsc_phase_step.toml

.PHONY: phase-step-src phase-step-synth phase-step phase-step-signoff phase-step-layout-checks \
  phase-step-sim-checks phase-step-views phase-step-test phase-step-picture

phase-step-src: $(PHASE_STEP_SRC)/applied
phase-step-synth: $(PHASE_STEP_BUILD)/1_synth.v
phase-step: $(PHASE_STEP_BUILD)/6_final.gds $(PHASE_STEP_BUILD)/reports/roach_tsc_overview.png \
  $(PHASE_STEP_BUILD)/reports/phase_step_region.png

# Stage inputs by content
$(PHASE_STEP_STAMPS)/src.hash: $(LANE_HOLD_STAMPS)/src.hash FORCE
	@$(STAMP) $@ $< $(PHASE_STEP_PATCH)
$(PHASE_STEP_STAMPS)/synth.hash: $(PHASE_STEP_STAMPS)/src.hash $(TOP_TILE_VIEWS) FORCE
	@$(STAMP) $@ $< $(TOP_TILE_VIEWS) $(TOP_FLOW)/synth.tcl flow/common/platform.tcl
$(PHASE_STEP_STAMPS)/eco.hash: $(LANE_HOLD_STAMPS)/eco.hash FORCE
	@$(STAMP) $@ $< eco/phase_step.tcl $(TOP_FLOW)/layout_settings.tcl flow/common/fill.tcl \
	  constraints/roach_tsc.shift.sdc $(TOP_SDC) $(TOP_COMMON)
$(PHASE_STEP_STAMPS)/gds.hash: $(PHASE_STEP_STAMPS)/eco.hash $(TILE_VIEWS)/6_final.gds FORCE
	@$(STAMP) $@ $< $(TILE_VIEWS)/6_final.gds flow/common/gds.py

# Copy the lane hold sources and apply the patch
$(PHASE_STEP_SRC)/applied: $(PHASE_STEP_STAMPS)/src.hash | $(LANE_HOLD_SRC)/applied
	@rm -rf $(PHASE_STEP_SRC)
	@mkdir -p $(PHASE_STEP_SRC)
	@cp -r $(addprefix $(LANE_HOLD_SRC)/,$(LANE_HOLD_TREE)) $(PHASE_STEP_SRC)/
	@patch -p1 -s -d $(PHASE_STEP_SRC) --no-backup-if-mismatch < $(PHASE_STEP_PATCH)
	@echo "PHASE_STEP patch applied to $(PHASE_STEP_SRC)"
	@touch $@

# Synthesize the mended top with the release's settings, and list the
# registers that differ from release 1.1's netlist
$(PHASE_STEP_BUILD)/1_synth.v: $(PHASE_STEP_STAMPS)/synth.hash | $(PHASE_STEP_SRC)/applied $(LANE_HOLD_BUILD)/1_synth.v
	@$(RUN) phase-step-synth $(PHASE_STEP_LOGS)/1_synth.log env TOP_RTL="$(PHASE_STEP_RTL)" TILE_VIEWS=$(TILE_VIEWS) \
	  TOP_BUILD_DIR=$(PHASE_STEP_BUILD) $(YOSYS) -c $(TOP_FLOW)/synth.tcl
	@$(PYTHON_EXE) eco/netlist_difference.py $(LANE_HOLD_BUILD)/1_synth.v $@ > $(PHASE_STEP_BUILD)/reports/synth_difference.txt
	@cat $(PHASE_STEP_BUILD)/reports/synth_difference.txt

# Patch, place and route the mended top
$(PHASE_STEP_BUILD)/6_final.odb: $(PHASE_STEP_STAMPS)/eco.hash | $(LANE_HOLD_BUILD)/6_final.odb
	@$(RUN) phase-step-eco $(PHASE_STEP_LOGS)/6_eco.log $(PHASE_STEP_ENV) $(OPENROAD) -exit eco/phase_step.tcl

$(PHASE_STEP_BUILD)/6_final.gds: $(PHASE_STEP_STAMPS)/gds.hash | $(PHASE_STEP_BUILD)/6_final.odb
	@$(RUN) phase-step-gds $(PHASE_STEP_LOGS)/6_gds.log klayout -b -r flow/common/gds.py -rd design=roach_tsc \
	  -rd def_file=$(PHASE_STEP_BUILD)/6_final.def -rd out=$@ \
	  -rd lefs="$(ASAP7_LEFS) $(TILE_VIEWS)/farrow_tile.lef $(ASAP7)/lef/fakeram_256x64.lef" \
	  -rd gds="$(ASAP7_GDS) $(TILE_VIEWS)/6_final.gds" -rd allow_empty=fakeram_256x64
	@$(RUN) phase-step-gds-picture $(PHASE_STEP_LOGS)/6_gds_picture.log klayout -b -r flow/common/gds_picture.py \
	  -rd gds=$@ -rd out=$(PHASE_STEP_BUILD)/reports/roach_tsc_routed.png -rd width=800

# Sign off the mended top
phase-step-signoff: $(PHASE_STEP_BUILD)/6_final.gds $(PHASE_STEP_BUILD)/1_synth.v
	$(SIGNOFF) run $(PHASE_STEP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/roach_tsc_phase_step

# Run the own checks on the mended top
phase-step-layout-checks:
	@$(MAKE) --no-print-directory layout-checks LAYOUT_TOP=build/signoff/roach_tsc_phase_step \
	  LAYOUT_TOP_DB=$(PHASE_STEP_BUILD)/6_final.odb LAYOUT_OUT=build/layout_checks_phase_step

phase-step-sim-checks:
	@$(MAKE) --no-print-directory check-scan-tile check-scan-top check-xprop check-latency SIM_TOP_NETLIST=$(PHASE_STEP_BUILD)/6_final.v \
	  SIM_BUILD=build/netlist_sims_phase_step

phase-step-views:
	@$(MAKE) --no-print-directory views check-views TOP_BUILD=$(PHASE_STEP_BUILD) VIEWS=build/views_phase_step

# Test the mended copy: model, sequencer bench and top bench
phase-step-test: $(PHASE_STEP_SRC)/applied
	python3 -m pytest -q -p no:cacheprovider $(PHASE_STEP_SRC)/model
	$(MAKE) --no-print-directory -C $(PHASE_STEP_SRC)/tests/sequencer
	$(SIGNOFF) run $(PHASE_STEP_CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_roach_tsc_phase_step

# Overview and zoomed pictures of the mended top
$(PHASE_STEP_BUILD)/reports/roach_tsc_overview.png: $(PHASE_STEP_BUILD)/6_final.gds flow/common/overview_picture.py
	@mkdir -p $(@D)
	@$(RUN) overview-picture $(PHASE_STEP_LOGS)/6_overview_picture.log klayout -b -r flow/common/overview_picture.py \
	  -rd gds=$< -rd out=$@ -rd width=800 -rd tile=farrow_tile -rd sram_lef=$(ASAP7)/lef/fakeram_256x64.lef

phase-step-picture: $(PHASE_STEP_BUILD)/reports/phase_step_region.png

$(PHASE_STEP_BUILD)/reports/phase_step_region.png: $(PHASE_STEP_BUILD)/6_final.odb eco/picture_boxes.py eco/picture.py
	@mkdir -p $(@D)
	@$(RUN) phase-step-picture-boxes $(PHASE_STEP_LOGS)/6_picture_boxes.log $(OPENROAD) -python -exit eco/picture_boxes.py \
	  $< $(PHASE_STEP_BUILD)/reports/6_rerouted_nets.txt $(@D)/phase_step_region.tsv phase_step
	@$(RUN) phase-step-picture $(PHASE_STEP_LOGS)/6_picture.log $(PYTHON_EXE) eco/picture.py $(@D)/phase_step_region.tsv $@ 800 phase_step
	@grep -h '^PICTURE' $(PHASE_STEP_LOGS)/6_picture_boxes.log $(PHASE_STEP_LOGS)/6_picture.log

# Count the added cells that the sign-off DRC draws covered
# PHASE_STEP_DRC_DRAWS names further sign-off runs of the same GDS, such
# as signoff run --only drc --seed N into a folder of its own.
PHASE_STEP_DRC_DRAWS ?=
.PHONY: phase-step-drc-windows
phase-step-drc-windows:
	$(OPENROAD) -python -exit tests/layout/drc_windows.py cells --start $(LANE_HOLD_BUILD)/6_final.odb \
	  --final $(PHASE_STEP_BUILD)/6_final.odb --out $(PHASE_STEP_BUILD)/reports/changed_cells.tsv
	$(PYTHON_EXE) tests/layout/drc_windows.py --drc build/signoff/roach_tsc_phase_step/drc \
	  $(foreach draw,$(PHASE_STEP_DRC_DRAWS),--drc $(draw)/drc) --cells $(PHASE_STEP_BUILD)/reports/changed_cells.tsv \
	  --label "change 3"
