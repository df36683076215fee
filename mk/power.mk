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
POWER_TILE_ENV := env TILE_THREADS=$(POWER_THREADS) ECO_BUILD_DIR=$(POWER_TILE_BUILD)
POWER_TILE_VIEW_ENV := $(POWER_TILE_ENV) RELEASE_SCRIPT=$(TILE_FLOW)/abstract.tcl
POWER_TOP_ENV := env TOP_THREADS=$(POWER_THREADS) TOP_ROUTE_THREADS=$(POWER_ROUTE_THREADS) \
  TILE_VIEWS=$(POWER_TILE_BUILD) START_BUILD_DIR=$(LANE_HOLD_BUILD) ECO_BUILD_DIR=$(POWER_TOP_BUILD)
POWER_TILE_CONFIG := signoff/farrow_tile_power.toml
POWER_TOP_CONFIG := signoff/roach_tsc_power.toml

.PHONY: power-tile power-tile-views power-top power-tile-signoff power-top-signoff power-breakdown

power-tile: $(POWER_TILE_BUILD)/6_final.gds power-tile-views
power-tile-views: $(POWER_TILE_BUILD)/farrow_tile.lef
power-top: $(POWER_TOP_BUILD)/6_final.gds

# Stage inputs by content
$(POWER_STAMPS)/tile_size.hash: $(TILE_STAMPS)/final.hash FORCE
	@$(STAMP) $@ $< eco/power_tile_size.tcl eco/power_sizing.tcl $(TILE_SDC) $(TILE_COMMON)
$(POWER_STAMPS)/tile_route.hash: $(POWER_STAMPS)/tile_size.hash FORCE
	@$(STAMP) $@ $< eco/power_tile_route.tcl eco/power_sizing.tcl flow/common/fill.tcl $(TILE_SDC) $(TILE_COMMON)
$(POWER_STAMPS)/tile_gds.hash: $(POWER_STAMPS)/tile_route.hash FORCE
	@$(STAMP) $@ $< flow/common/gds.py flow/common/gds_picture.py
$(POWER_STAMPS)/tile_views.hash: $(POWER_STAMPS)/tile_route.hash FORCE
	@$(STAMP) $@ $< eco/power_release_script.tcl $(TILE_FLOW)/abstract.tcl $(TILE_SDC) $(TILE_COMMON)

# Size the released tile down by slack, then route the resized cells' nets
$(POWER_TILE_BUILD)/6_sized.odb: $(POWER_STAMPS)/tile_size.hash | $(TILE_BUILD)/6_final.odb
	@$(RUN) power-tile-size $(POWER_LOGS)/tile_size.log $(POWER_TILE_ENV) $(OPENROAD) -exit eco/power_tile_size.tcl

# The detailed route runs alone, as every ECO's does.
$(POWER_TILE_BUILD)/6_final.odb: $(POWER_STAMPS)/tile_route.hash | $(POWER_TILE_BUILD)/6_sized.odb
	@$(RUN) power-tile-route $(POWER_LOGS)/tile_route.log $(POWER_TILE_ENV) $(OPENROAD) -exit eco/power_tile_route.tcl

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
	    $(OPENROAD) -exit eco/power_release_script.tcl || exit 1; \
	done

# Sign off the recovered tile
power-tile-signoff: $(POWER_TILE_BUILD)/6_final.gds $(POWER_TILE_BUILD)/farrow_tile.lef
	$(SIGNOFF) run $(POWER_TILE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/farrow_tile_power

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
power-what-if:
	@mkdir -p $(POWER_BREAKDOWN_OUT)
	env WHAT_IF_RUN=$(POWER_BREAKDOWN_TILE) WHAT_IF_TOP=farrow_tile $(STA) -no_splash -exit flow/power/what_if.tcl \
	  2>&1 | tee $(POWER_BREAKDOWN_OUT)/farrow_tile_what_if.log | grep '^WHAT_IF'
	env WHAT_IF_RUN=$(POWER_BREAKDOWN_TOP) WHAT_IF_TOP=roach_tsc $(STA) -no_splash -exit flow/power/what_if.tcl \
	  2>&1 | tee $(POWER_BREAKDOWN_OUT)/roach_tsc_what_if.log | grep '^WHAT_IF'
