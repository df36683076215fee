# Change 2: power recovery, as ECOs on the released tile and top

# The tile's recovery starts from release 1.0's final tile and the top's
# from release 1.1's changed top. Both write under their own build folders
# with the names of the final stages, so that the checks and views run on
# them with the folders pointed there. RVT enters only the stages below and
# their GDS merges.
POWER_TILE_BUILD := build/farrow_tile_power
POWER_TOP_BUILD := build/roach_tsc_power
POWER_STAMPS := build/power/stamps
POWER_LOGS := build/power/logs
POWER_THREADS ?= 8
POWER_ROUTE_THREADS ?= 14
POWER_RVT_LEF := $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef
POWER_RVT_GDS := $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds
# Sizing settings: the setup floor that a changed cell's paths may fall to
# (ps, or the released slack where that was lower), the descending slack
# thresholds above which a cell steps down, and the fewest kept changes
# that let a threshold take its next step (runs power-tile-3, power-top-2)
POWER_TILE_FLOOR ?= 5
POWER_TILE_THRESHOLDS ?= 80 40 25 16 11 7
POWER_TOP_FLOOR ?= 10
POWER_TOP_THRESHOLDS ?= 80 50 30 20 14
POWER_LEAST_KEPT ?= 30
# The top's worst setup slack in each mode and corner at release 1.1
# (make-signoff-11's sign-off of the changed top, ps), which the floor
# sessions hold to within POWER_TOP_FLOOR_ALLOWANCE: half the plan's 1 ps,
# the other half left to the difference between their timing and sign-off's.
POWER_TOP_RELEASE_SLACKS ?= func SS 5.117 func TT 163.107 func FF 232.935 shift SS 7190.558 shift TT 7275.690 shift FF 7323.187
POWER_TOP_FLOOR_ALLOWANCE ?= 0.5
POWER_ICG_LIBERTY := build/power/liberty
POWER_TILE_ENV := env TILE_THREADS=$(POWER_THREADS) ECO_BUILD_DIR=$(POWER_TILE_BUILD) POWER_SETUP_FLOOR=$(POWER_TILE_FLOOR) \
  POWER_THRESHOLDS="$(POWER_TILE_THRESHOLDS)" POWER_LEAST_KEPT=$(POWER_LEAST_KEPT)
POWER_OPENROAD := eco/power_openroad.sh
POWER_TILE_VIEW_ENV := env TILE_THREADS=$(POWER_THREADS) RECOVERED_TILE_BUILD=$(POWER_TILE_BUILD)
POWER_TOP_ENV := env TOP_THREADS=$(POWER_THREADS) TOP_ROUTE_THREADS=$(POWER_ROUTE_THREADS) \
  TILE_VIEWS=$(POWER_TILE_BUILD) START_BUILD_DIR=$(LANE_HOLD_BUILD) ECO_BUILD_DIR=$(POWER_TOP_BUILD) \
  POWER_SETUP_FLOOR=$(POWER_TOP_FLOOR) POWER_THRESHOLDS="$(POWER_TOP_THRESHOLDS)" POWER_LEAST_KEPT=$(POWER_LEAST_KEPT) \
  POWER_PORT_HOLD_BUFFERS=1
POWER_TILE_CONFIG := signoff/farrow_tile_power.toml
POWER_TOP_CONFIG := signoff/roach_tsc_power.toml

.PHONY: power-tile-size power-tile power-tile-views power-top-size power-top power-tile-signoff power-top-signoff \
  power-breakdown power-what-if

power-tile-size: $(POWER_TILE_BUILD)/6_sized.odb
power-tile: $(POWER_TILE_BUILD)/6_final.gds power-tile-views
power-tile-views: $(POWER_TILE_BUILD)/farrow_tile.lef
power-top-size: $(POWER_TOP_BUILD)/6_sized.odb
power-top: $(POWER_TOP_BUILD)/6_final.gds

# Stage inputs by content
# The sizing settings count as an input through a file that changes only
# with them.
POWER_TILE_SETTINGS := floor $(POWER_TILE_FLOOR) ps, thresholds $(POWER_TILE_THRESHOLDS), least kept $(POWER_LEAST_KEPT)
POWER_TOP_SETTINGS := floor $(POWER_TOP_FLOOR) ps, thresholds $(POWER_TOP_THRESHOLDS), least kept $(POWER_LEAST_KEPT), hold buffers in the port logic
POWER_FLOORS_SETTINGS := release slacks $(POWER_TOP_RELEASE_SLACKS), allowance $(POWER_TOP_FLOOR_ALLOWANCE) ps
$(POWER_STAMPS)/tile_settings.txt $(POWER_STAMPS)/top_settings.txt: $(POWER_STAMPS)/%_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(POWER_$(if $(filter tile,$*),TILE,TOP)_SETTINGS)" | cmp -s - $@ || echo "$(POWER_$(if $(filter tile,$*),TILE,TOP)_SETTINGS)" > $@
$(POWER_STAMPS)/floors_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(POWER_FLOORS_SETTINGS)" | cmp -s - $@ || echo "$(POWER_FLOORS_SETTINGS)" > $@
$(POWER_STAMPS)/tile_size.hash: $(TILE_STAMPS)/final.hash $(POWER_STAMPS)/tile_settings.txt FORCE
	@$(STAMP) $@ $< $(POWER_STAMPS)/tile_settings.txt eco/power_tile_size.tcl eco/power_sizing.tcl $(TILE_SDC) $(TILE_COMMON)
$(POWER_STAMPS)/tile_route.hash: $(POWER_STAMPS)/tile_size.hash FORCE
	@$(STAMP) $@ $< eco/power_tile_route.tcl eco/power_sizing.tcl eco/power_reroute.tcl flow/common/fill.tcl $(TILE_SDC) $(TILE_COMMON)
$(POWER_STAMPS)/tile_repair.hash: $(POWER_STAMPS)/tile_route.hash FORCE
	@$(STAMP) $@ $< eco/power_extract.tcl eco/power_tile_repair.tcl eco/power_repair.tcl eco/power_sizing.tcl $(TILE_SDC) $(TILE_COMMON)
$(POWER_STAMPS)/tile_gds.hash: $(POWER_STAMPS)/tile_repair.hash FORCE
	@$(STAMP) $@ $< flow/common/gds.py flow/common/gds_picture.py
$(POWER_STAMPS)/tile_views.hash: $(POWER_STAMPS)/tile_repair.hash FORCE
	@$(STAMP) $@ $< eco/power_release_script.tcl eco/power_openroad.sh $(TILE_FLOW)/abstract.tcl $(TILE_SDC) $(TILE_COMMON)

# Size the released tile down by slack, then route the resized cells' nets
$(POWER_TILE_BUILD)/6_sized.odb: $(POWER_STAMPS)/tile_size.hash | $(TILE_BUILD)/6_final.odb
	@$(RUN) power-tile-size $(POWER_LOGS)/tile_size.log $(POWER_TILE_ENV) $(OPENROAD) -exit eco/power_tile_size.tcl

# The detailed route runs alone, as every ECO's does. Extraction and the
# repair after routing run in sessions of their own, since extraction drops
# the router's patches from its session's database.
$(POWER_TILE_BUILD)/6_filled.odb: $(POWER_STAMPS)/tile_route.hash | $(POWER_TILE_BUILD)/6_sized.odb
	@$(RUN) power-tile-route $(POWER_LOGS)/tile_route.log $(POWER_TILE_ENV) $(OPENROAD) -exit eco/power_tile_route.tcl

$(POWER_TILE_BUILD)/6_final.odb: $(POWER_STAMPS)/tile_repair.hash | $(POWER_TILE_BUILD)/6_filled.odb
	@$(RUN) power-tile-extract $(POWER_LOGS)/tile_extract.log $(POWER_TILE_ENV) $(OPENROAD) -exit eco/power_extract.tcl
	@$(RUN) power-tile-repair $(POWER_LOGS)/tile_repair.log $(POWER_TILE_ENV) $(OPENROAD) -exit eco/power_tile_repair.tcl

$(POWER_TILE_BUILD)/6_final.gds: $(POWER_STAMPS)/tile_gds.hash | $(POWER_TILE_BUILD)/6_final.odb
	@$(RUN) power-tile-gds $(POWER_LOGS)/tile_gds.log klayout -b -r flow/common/gds.py -rd design=farrow_tile \
	  -rd def_file=$(POWER_TILE_BUILD)/6_final.def -rd out=$@ -rd lefs="$(ASAP7_LEFS) $(POWER_RVT_LEF)" \
	  -rd gds="$(ASAP7_GDS) $(POWER_RVT_GDS)"
	@$(RUN) power-tile-gds-picture $(POWER_LOGS)/tile_gds_picture.log klayout -b -r flow/common/gds_picture.py \
	  -rd gds=$@ -rd out=$(POWER_TILE_BUILD)/reports/farrow_tile_routed.png -rd width=300

# Write the recovered tile's abstract and timing views with the release's script
$(POWER_TILE_BUILD)/farrow_tile.lef $(foreach corner,$(TILE_CORNERS),$(POWER_TILE_BUILD)/farrow_tile_$(corner).lib $(POWER_TILE_BUILD)/farrow_tile_$(corner).clock) &: \
    $(POWER_STAMPS)/tile_views.hash | $(POWER_TILE_BUILD)/6_final.odb
	@for corner in $(TILE_CORNERS); do \
	  $(RUN) power-tile-abstract-$$corner $(POWER_LOGS)/tile_abstract_$$corner.log $(POWER_TILE_VIEW_ENV) TILE_CORNER=$$corner \
	    $(POWER_OPENROAD) -exit $(TILE_FLOW)/abstract.tcl || exit 1; \
	done

# Top stage inputs by content
$(POWER_STAMPS)/top_size.hash: $(LANE_HOLD_STAMPS)/eco.hash $(POWER_TILE_BUILD)/farrow_tile_SS.lib $(POWER_STAMPS)/top_settings.txt FORCE
	@$(STAMP) $@ $< $(POWER_STAMPS)/top_settings.txt $(foreach corner,SS FF,$(POWER_TILE_BUILD)/farrow_tile_$(corner).lib) \
	  eco/power_top_size.tcl eco/power_sizing.tcl eco/power_pads.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_FLOW)/layout_settings.tcl $(TOP_SDC) $(TOP_COMMON)
$(POWER_STAMPS)/top_route.hash: $(POWER_STAMPS)/top_size.hash $(POWER_TILE_BUILD)/farrow_tile.lef FORCE
	@$(STAMP) $@ $< $(POWER_TILE_BUILD)/farrow_tile.lef eco/power_top_route.tcl eco/power_sizing.tcl eco/power_reroute.tcl \
	  eco/power_edges.tcl flow/common/fill.tcl $(TOP_FLOW)/layout_settings.tcl $(TOP_SDC) $(TOP_COMMON)
$(POWER_STAMPS)/top_relink.hash: $(POWER_STAMPS)/top_route.hash FORCE
	@$(STAMP) $@ $< eco/power_top_relink.tcl $(TOP_COMMON)
$(POWER_STAMPS)/top_repair.hash: $(POWER_STAMPS)/top_relink.hash $(POWER_STAMPS)/floors_settings.txt FORCE
	@$(STAMP) $@ $< $(POWER_STAMPS)/floors_settings.txt eco/power_extract.tcl eco/power_top_repair.tcl eco/power_repair.tcl \
	  eco/power_sizing.tcl eco/power_top_floors.tcl eco/power_icg_liberty.py constraints/roach_tsc.shift.sdc $(TOP_SDC) $(TOP_COMMON)
$(POWER_STAMPS)/top_gds.hash: $(POWER_STAMPS)/top_repair.hash $(POWER_TILE_BUILD)/6_final.gds FORCE
	@$(STAMP) $@ $< $(POWER_TILE_BUILD)/6_final.gds flow/common/gds.py flow/common/gds_picture.py

# Lighten the pads and size the changed top down, then route again
$(POWER_TOP_BUILD)/6_sized.odb: $(POWER_STAMPS)/top_size.hash | $(LANE_HOLD_BUILD)/6_final.odb
	@$(RUN) power-top-size $(POWER_LOGS)/top_size.log $(POWER_TOP_ENV) $(OPENROAD) -exit eco/power_top_size.tcl

# The detailed route runs alone: the lane hold ECO's ran out of memory beside a sign-off run.
# It routes the nets at the tiles' edges again too, where the recovered
# tile's abstract blocks more, and the top is then read from its DEF against
# that abstract.
$(POWER_TOP_BUILD)/6_filled.odb: $(POWER_STAMPS)/top_route.hash | $(POWER_TOP_BUILD)/6_sized.odb
	@$(RUN) power-top-route $(POWER_LOGS)/top_route.log $(POWER_TOP_ENV) $(OPENROAD) -exit eco/power_top_route.tcl

$(POWER_TOP_BUILD)/6_relinked.odb: $(POWER_STAMPS)/top_relink.hash | $(POWER_TOP_BUILD)/6_filled.odb
	@$(RUN) power-top-relink $(POWER_LOGS)/top_relink.log $(POWER_TOP_ENV) $(OPENROAD) -exit eco/power_top_relink.tcl

# Then release 1.1's worst slack is held in each mode and corner, one
# session each, as sign-off times them; the last session writes the final top.
$(POWER_TOP_BUILD)/6_final.odb: $(POWER_STAMPS)/top_repair.hash | $(POWER_TOP_BUILD)/6_relinked.odb
	@$(RUN) power-top-extract $(POWER_LOGS)/top_extract.log $(POWER_TOP_ENV) POWER_EXTRACT_TOP=1 POWER_EXTRACT_DB=6_relinked.odb \
	  $(OPENROAD) -exit eco/power_extract.tcl
	@$(RUN) power-top-repair $(POWER_LOGS)/top_repair.log $(POWER_TOP_ENV) $(OPENROAD) -exit eco/power_top_repair.tcl
	@rm -rf $(POWER_ICG_LIBERTY) $(POWER_TOP_BUILD)/reports/power_top_floors.tsv
	@$(RUN) power-icg-liberty $(POWER_LOGS)/icg_liberty.log $(PYTHON_EXE) eco/power_icg_liberty.py $(POWER_ICG_LIBERTY) \
	  $(foreach corner,SS TT FF,$(foreach vt,LVT SLVT RVT,$(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
	@set -- $(POWER_TOP_RELEASE_SLACKS); db=$(POWER_TOP_BUILD)/6_repaired.odb; \
	while [ $$# -gt 0 ]; do \
	  mode=$$1; corner=$$2; floor=$$(awk "BEGIN { print $$3 - $(POWER_TOP_FLOOR_ALLOWANCE) }"); shift 3; \
	  out=$(POWER_TOP_BUILD)/6_floors_$${mode}_$${corner}.odb; last=0; \
	  if [ $$# -eq 0 ]; then out=$(POWER_TOP_BUILD)/6_final.odb; last=1; fi; \
	  $(RUN) power-top-floors-$$mode-$$corner $(POWER_LOGS)/top_floors_$${mode}_$${corner}.log $(POWER_TOP_ENV) \
	    POWER_FLOORS_MODE=$$mode POWER_FLOORS_CORNER=$$corner POWER_FLOORS_SETUP=$$floor POWER_FLOORS_IN=$$db \
	    POWER_FLOORS_OUT=$$out POWER_FLOORS_TABLE=$(POWER_TOP_BUILD)/reports/power_top_floors.tsv \
	    POWER_FLOORS_LIBERTY=$(POWER_ICG_LIBERTY) POWER_FLOORS_LAST=$$last $(OPENROAD) -exit eco/power_top_floors.tcl || exit 1; \
	  db=$$out; \
	done; rm -f $(POWER_TOP_BUILD)/6_floors_*.odb

$(POWER_TOP_BUILD)/6_final.gds: $(POWER_STAMPS)/top_gds.hash | $(POWER_TOP_BUILD)/6_final.odb
	@$(RUN) power-top-gds $(POWER_LOGS)/top_gds.log klayout -b -r flow/common/gds.py -rd design=roach_tsc \
	  -rd def_file=$(POWER_TOP_BUILD)/6_final.def -rd out=$@ \
	  -rd lefs="$(ASAP7_LEFS) $(POWER_RVT_LEF) $(POWER_TILE_BUILD)/farrow_tile.lef $(ASAP7)/lef/fakeram_256x64.lef" \
	  -rd gds="$(ASAP7_GDS) $(POWER_RVT_GDS) $(POWER_TILE_BUILD)/6_final.gds" -rd allow_empty=fakeram_256x64
	@$(RUN) power-top-gds-picture $(POWER_LOGS)/top_gds_picture.log klayout -b -r flow/common/gds_picture.py \
	  -rd gds=$@ -rd out=$(POWER_TOP_BUILD)/reports/roach_tsc_routed.png -rd width=800

# Sign off the recovered tile
power-tile-signoff: $(POWER_TILE_BUILD)/6_final.gds $(POWER_TILE_BUILD)/farrow_tile.lef
	$(SIGNOFF) run $(POWER_TILE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/farrow_tile_power

# The release bars on both recovered levels, each run in a folder of its own
# Run after make signoff, on the same build; an open item fails here.
.PHONY: power-release
power-release:
	$(SIGNOFF) run $(POWER_TILE_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/farrow_tile_power_release; tile=$$?; \
	$(SIGNOFF) run $(POWER_TOP_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/roach_tsc_power_release; top=$$?; \
	test $$tile -eq 0 -a $$top -eq 0

# Break a sign-off run's power down by group and unit
# The leakage at SS 100 C is read from each run's layout netlist.
POWER_BREAKDOWN_TILE ?= build/signoff/farrow_tile
POWER_BREAKDOWN_TOP ?= build/signoff/roach_tsc_lane_hold
POWER_BREAKDOWN_OUT ?= build/power/breakdown
POWER_OWN_LOGIC_MW ?=
power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN_OUT)
	env LEAKAGE_NETLIST=$(POWER_BREAKDOWN_TILE)/layout/final.v LEAKAGE_TOP=farrow_tile \
	  LEAKAGE_OUT=$(POWER_BREAKDOWN_OUT)/tile_leakage_ss.tsv $(STA) -no_splash -exit flow/power/leakage.tcl
	env LEAKAGE_NETLIST=$(POWER_BREAKDOWN_TOP)/layout/final.v LEAKAGE_TOP=roach_tsc \
	  LEAKAGE_OUT=$(POWER_BREAKDOWN_OUT)/top_leakage_ss.tsv \
	  LEAKAGE_LIBERTY="$(TILE_VIEWS)/farrow_tile_SS.lib $(ASAP7)/lib/NLDM/fakeram_256x64.lib" \
	  $(STA) -no_splash -exit flow/power/leakage.tcl
	$(PYTHON_EXE) flow/power/breakdown.py --run $(POWER_BREAKDOWN_TILE) --level tile \
	  --leakage $(POWER_BREAKDOWN_OUT)/tile_leakage_ss.tsv --out $(POWER_BREAKDOWN_OUT)/farrow_tile.txt
	$(PYTHON_EXE) flow/power/breakdown.py --run $(POWER_BREAKDOWN_TOP) --level top --tile-run $(POWER_BREAKDOWN_TILE) \
	  --leakage $(POWER_BREAKDOWN_OUT)/top_leakage_ss.tsv --tile-leakage $(POWER_BREAKDOWN_OUT)/tile_leakage_ss.tsv \
	  --out $(POWER_BREAKDOWN_OUT)/roach_tsc.txt $(if $(POWER_OWN_LOGIC_MW),--max-own-mw $(POWER_OWN_LOGIC_MW))

# Power of each run's netlist with every cell swapped, for choosing levers
# Name a route stage's repair table in POWER_WHAT_IF_TILE_REPAIR or
# POWER_WHAT_IF_TOP_REPAIR to see that repair taken back too.
POWER_WHAT_IF_TILE_REPAIR ?=
POWER_WHAT_IF_TOP_REPAIR ?=
power-what-if:
	@mkdir -p $(POWER_BREAKDOWN_OUT)
	env WHAT_IF_RUN=$(POWER_BREAKDOWN_TILE) WHAT_IF_TOP=farrow_tile WHAT_IF_REPAIR=$(POWER_WHAT_IF_TILE_REPAIR) \
	  $(STA) -no_splash -exit flow/power/what_if.tcl \
	  2>&1 | tee $(POWER_BREAKDOWN_OUT)/farrow_tile_what_if.log | grep '^WHAT_IF'
	env WHAT_IF_RUN=$(POWER_BREAKDOWN_TOP) WHAT_IF_TOP=roach_tsc WHAT_IF_REPAIR=$(POWER_WHAT_IF_TOP_REPAIR) \
	  $(STA) -no_splash -exit flow/power/what_if.tcl \
	  2>&1 | tee $(POWER_BREAKDOWN_OUT)/roach_tsc_what_if.log | grep '^WHAT_IF'

# Compare the rebuilt releases 1.0 and 1.1 with their released layouts
# The recovery stages start from these databases, so a rebuild that differs
# by a byte stops the run before them.
RELEASE_HASHES := runs/release_hashes.sha256
RELEASED_LAYOUTS := $(foreach build,$(TILE_BUILD) $(TOP_BUILD) $(LANE_HOLD_BUILD),$(addprefix $(build)/6_final,.odb .gds .def))
RELEASE_CHECK ?= build/
.PHONY: release-check release-hashes
release-check:
	@echo "== released layouts under $(RELEASE_CHECK) against $(RELEASE_HASHES)"
	@grep -v '^#' $(RELEASE_HASHES) | grep -F ' $(RELEASE_CHECK)' | sha256sum --strict -c -

# Write the released layouts' hashes (run once, on a release run's build)
release-hashes:
	@(echo "# Generated by make release-hashes from run $(RELEASE_RUN) (releases 1.0 and 1.1): SHA-256 of the released layouts"; \
	  sha256sum $(RELEASED_LAYOUTS)) > $(RELEASE_HASHES)

# Sign off the recovered top and hold its own logic to the target
# The own-logic figure comes from the breakdown of the top's sign-off run.
POWER_OWN_TARGET_MW := 14.85
power-top-signoff: $(POWER_TOP_BUILD)/6_final.gds
	$(SIGNOFF) run $(POWER_TOP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/roach_tsc_power

# Hold the worst slack of each level, mode and corner to release 1.1's less 1 ps
# The references come from make-signoff-11's runs (tests/layout/slack_margin.py --figures).
.PHONY: power-slack-margins
power-slack-margins:
	@$(PYTHON_EXE) tests/layout/slack_margin.py build/signoff/farrow_tile_power/timing \
	  --reference tests/layout/slack_release_1_1_tile.tsv --label "tile "; tile=$$?; \
	$(PYTHON_EXE) tests/layout/slack_margin.py build/signoff/roach_tsc_power/timing \
	  --reference tests/layout/slack_release_1_1_top.tsv --label "top "; top=$$?; \
	test $$tile -eq 0 -a $$top -eq 0

.PHONY: power-own-logic power-sim-checks power-layout-checks power-views
power-own-logic:
	@$(MAKE) --no-print-directory power-breakdown POWER_BREAKDOWN_TILE=build/signoff/farrow_tile_power \
	  POWER_BREAKDOWN_TOP=build/signoff/roach_tsc_power POWER_BREAKDOWN_OUT=build/power/breakdown_recovered \
	  TILE_VIEWS=$(POWER_TILE_BUILD) POWER_OWN_LOGIC_MW=$(POWER_OWN_TARGET_MW)

# Run the own checks on the recovered levels
# The clock check also holds the arrivals to release 1.1's within 3 ps.
power-sim-checks:
	@$(MAKE) --no-print-directory check-scan-tile check-scan-top check-xprop check-latency \
	  SIM_TILE_NETLIST=$(POWER_TILE_BUILD)/6_final.v SIM_TOP_NETLIST=$(POWER_TOP_BUILD)/6_final.v SIM_BUILD=build/netlist_sims_power

power-layout-checks:
	@$(MAKE) --no-print-directory layout-checks LAYOUT_TOP=build/signoff/roach_tsc_power LAYOUT_TILE=build/signoff/farrow_tile_power \
	  LAYOUT_TOP_DB=$(POWER_TOP_BUILD)/6_final.odb LAYOUT_TILE_DB=$(POWER_TILE_BUILD)/6_final.odb \
	  LAYOUT_OUT=build/layout_checks_power CLOCK_ARGS="--reference tests/layout/clock_release_1_1.tsv"

power-views:
	@RECOVERED_TILE_BUILD=$(POWER_TILE_BUILD) $(MAKE) --no-print-directory views check-views OPENROAD=$(POWER_OPENROAD) \
	  TILE_BUILD=$(POWER_TILE_BUILD) TILE_VIEWS=$(POWER_TILE_BUILD) TOP_BUILD=$(POWER_TOP_BUILD) VIEWS=build/views_power

# Pictures of the recovered levels with the changed cells marked
# These read the finished databases and start no stage.
.PHONY: power-pictures power-drc-windows
power-pictures:
	@$(RUN) power-tile-picture-boxes $(POWER_LOGS)/tile_picture_boxes.log $(OPENROAD) -python -exit eco/power_picture.py \
	  boxes $(POWER_TILE_BUILD)/6_final.odb $(POWER_TILE_BUILD)/reports/recovery_boxes.tsv \
	  $(POWER_TILE_BUILD)/reports/power_tile_sizing.tsv
	@$(RUN) power-tile-picture $(POWER_LOGS)/tile_picture.log $(PYTHON_EXE) eco/power_picture.py draw \
	  $(POWER_TILE_BUILD)/reports/recovery_boxes.tsv $(POWER_TILE_BUILD)/reports/farrow_tile_recovery.png \
	  --title "farrow_tile, power recovery" --width 300
	@$(RUN) power-top-picture-boxes $(POWER_LOGS)/top_picture_boxes.log $(OPENROAD) -python -exit eco/power_picture.py \
	  boxes $(POWER_TOP_BUILD)/6_final.odb $(POWER_TOP_BUILD)/reports/recovery_boxes.tsv \
	  $(POWER_TOP_BUILD)/reports/power_top_sizing.tsv $(POWER_TOP_BUILD)/reports/power_top_pad_cells.tsv
	@$(RUN) power-top-picture $(POWER_LOGS)/top_picture.log $(PYTHON_EXE) eco/power_picture.py draw \
	  $(POWER_TOP_BUILD)/reports/recovery_boxes.tsv $(POWER_TOP_BUILD)/reports/roach_tsc_recovery.png \
	  --title "roach_tsc, power recovery" --width 800

# Find the DRC windows over the changed cells of release 1.2's tile and top
# Name further draws (signoff run --only drc --seed N, each with its own
# --out) in POWER_DRC_TILE_DRAWS and POWER_DRC_DRAWS.
POWER_DRC_TILE_DRAWS ?=
POWER_DRC_DRAWS ?=
power-drc-windows:
	@mkdir -p build/power
	$(OPENROAD) -python -exit tests/layout/drc_windows.py cells --start $(TILE_BUILD)/6_final.odb \
	  --final $(POWER_TILE_BUILD)/6_final.odb --out build/power/tile_changed_cells.tsv --resized
	$(PYTHON_EXE) tests/layout/drc_windows.py --drc build/signoff/farrow_tile_power/drc \
	  $(foreach draw,$(POWER_DRC_TILE_DRAWS),--drc $(draw)/drc) --cells build/power/tile_changed_cells.tsv --label "change 2 tile"
	$(OPENROAD) -python -exit tests/layout/drc_windows.py cells --start $(LANE_HOLD_BUILD)/6_final.odb \
	  --final $(POWER_TOP_BUILD)/6_final.odb --out build/power/top_changed_cells.tsv --resized
	$(PYTHON_EXE) tests/layout/drc_windows.py --drc build/signoff/roach_tsc_power/drc \
	  $(foreach draw,$(POWER_DRC_DRAWS),--drc $(draw)/drc) --cells build/power/top_changed_cells.tsv --label "change 2"
