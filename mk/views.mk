# Hand-off views of both levels

# Inputs
# The views are read from the finished databases as they stand and never
# remade from here, so these targets start no flow stage: build the tile and
# the top first. Each group of views has a stamp over the contents of the
# files that it reads, and is written again when one of them changes.
VIEWS := build/views
VIEWS_TILE := $(VIEWS)/farrow_tile
VIEWS_TOP := $(VIEWS)/roach_tsc
VIEWS_STAMPS := $(VIEWS)/stamps
VIEWS_LOGS := $(VIEWS)/logs
VIEWS_THREADS ?= 4
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_COMMON := flow/common/platform.tcl flow/common/openroad.tcl
VIEWS_SRAM_LIB := $(ASAP7)/lib/NLDM/fakeram_256x64.lib
VIEWS_TILE_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(TILE_VIEWS)/farrow_tile_$(corner).lib)
VIEWS_ENV := env VIEW_THREADS=$(VIEWS_THREADS) TILE_VIEWS=$(TILE_VIEWS) TOP_BUILD_DIR=$(TOP_BUILD)

VIEWS_TILE_COPIES := $(addprefix $(VIEWS_TILE)/farrow_tile,.gds .lef .spef $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib))
VIEWS_TILE_WRITTEN := $(addprefix $(VIEWS_TILE)/farrow_tile,.v .lvs.v $(foreach mode,$(VIEWS_MODES),.$(mode).sdc))
VIEWS_TOP_TIMING := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/roach_tsc_$(corner).lib)
VIEWS_TOP_CONSTRAINTS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_TOP)/roach_tsc.$(mode).sdc)

.PHONY: views views-tile views-top check-views

views: views-tile views-top
views-tile: $(VIEWS_TILE_COPIES) $(VIEWS_TILE_WRITTEN)
views-top: $(addprefix $(VIEWS_TOP)/roach_tsc,.gds .spef .lef .v .lvs.v) $(VIEWS_TOP_TIMING) $(VIEWS_TOP_CONSTRAINTS)

# Farrow tile

# Copy the tile's GDS, abstract, timing views and parasitics
$(VIEWS_STAMPS)/tile_copies.hash: FORCE
	@$(STAMP) $@ $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/farrow_tile.lef $(TILE_BUILD)/6_final.spef \
	  $(foreach corner,$(VIEWS_CORNERS),$(TILE_BUILD)/farrow_tile_$(corner).lib)

$(VIEWS_TILE_COPIES) &: $(VIEWS_STAMPS)/tile_copies.hash
	@mkdir -p $(VIEWS_TILE)
	cp $(TILE_BUILD)/6_final.gds $(VIEWS_TILE)/farrow_tile.gds
	cp $(TILE_BUILD)/6_final.spef $(VIEWS_TILE)/farrow_tile.spef
	cp $(TILE_BUILD)/farrow_tile.lef $(foreach corner,$(VIEWS_CORNERS),$(TILE_BUILD)/farrow_tile_$(corner).lib) $(VIEWS_TILE)

# Write the tile's netlists and constraints, one mode a session
$(VIEWS_STAMPS)/tile_written.hash: FORCE
	@$(STAMP) $@ $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef $(TILE_FLOW)/views.tcl \
	  $(foreach mode,$(VIEWS_MODES),constraints/farrow_tile.$(mode).sdc) $(TILE_COMMON)

$(VIEWS_TILE_WRITTEN) &: $(VIEWS_STAMPS)/tile_written.hash
	@for mode in $(VIEWS_MODES); do \
	  $(RUN) views-tile-$$mode $(VIEWS_LOGS)/farrow_tile_$$mode.log $(VIEWS_ENV) VIEW_MODE=$$mode VIEW_DIR=$(VIEWS_TILE) \
	    $(OPENROAD) -exit $(TILE_FLOW)/views.tcl || exit 1; \
	done

# Roach-TSC top

# Copy the top's GDS and parasitics
$(VIEWS_STAMPS)/top_copies.hash: FORCE
	@$(STAMP) $@ $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.spef

$(VIEWS_TOP)/roach_tsc.gds $(VIEWS_TOP)/roach_tsc.spef &: $(VIEWS_STAMPS)/top_copies.hash
	@mkdir -p $(VIEWS_TOP)
	cp $(TOP_BUILD)/6_final.gds $(VIEWS_TOP)/roach_tsc.gds
	cp $(TOP_BUILD)/6_final.spef $(VIEWS_TOP)/roach_tsc.spef

# Write the abstract and both netlists
$(VIEWS_STAMPS)/top_layout.hash: FORCE
	@$(STAMP) $@ $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/views_layout.tcl $(VIEWS_COMMON)

$(VIEWS_TOP)/roach_tsc.lef $(VIEWS_TOP)/roach_tsc.v $(VIEWS_TOP)/roach_tsc.lvs.v &: $(VIEWS_STAMPS)/top_layout.hash
	@$(RUN) views-top-layout $(VIEWS_LOGS)/roach_tsc_layout.log $(VIEWS_ENV) VIEW_DIR=$(VIEWS_TOP) \
	  $(OPENROAD) -exit $(TOP_FLOW)/views_layout.tcl

# Write the timing views, one corner a session
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STAMPS)/top_timing_$(corner).hash): $(VIEWS_STAMPS)/top_timing_%.hash: FORCE
	@$(STAMP) $@ $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TILE_VIEWS)/farrow_tile_$*.lib $(VIEWS_SRAM_LIB) \
	  $(TOP_SDC) $(TOP_FLOW)/views_read.tcl $(TOP_FLOW)/views_timing.tcl $(VIEWS_COMMON)

$(VIEWS_TOP_TIMING): $(VIEWS_TOP)/roach_tsc_%.lib: $(VIEWS_STAMPS)/top_timing_%.hash
	@$(RUN) views-top-timing-$* $(VIEWS_LOGS)/roach_tsc_timing_$*.log $(VIEWS_ENV) VIEW_CORNER=$* VIEW_DIR=$(VIEWS_TOP) \
	  $(OPENROAD) -exit $(TOP_FLOW)/views_timing.tcl

# Write the constraints, one mode a session
$(foreach mode,$(VIEWS_MODES),$(VIEWS_STAMPS)/top_constraints_$(mode).hash): $(VIEWS_STAMPS)/top_constraints_%.hash: FORCE
	@$(STAMP) $@ $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(VIEWS_TILE_LIBS) $(VIEWS_SRAM_LIB) \
	  constraints/roach_tsc.$*.sdc $(TOP_FLOW)/views_constraints.tcl $(VIEWS_COMMON)

$(VIEWS_TOP_CONSTRAINTS): $(VIEWS_TOP)/roach_tsc.%.sdc: $(VIEWS_STAMPS)/top_constraints_%.hash
	@$(RUN) views-top-constraints-$* $(VIEWS_LOGS)/roach_tsc_constraints_$*.log $(VIEWS_ENV) VIEW_MODE=$* VIEW_DIR=$(VIEWS_TOP) \
	  $(OPENROAD) -exit $(TOP_FLOW)/views_constraints.tcl

# Top view against the routed top
# The routed top is timed as the view was written, without port drivers,
# and judged without the SDC's derates, which write_timing_model sets aside.
# Name another Liberty in VIEWS_COMPARE_LIBERTY to see the comparison fail,
# for example the FF view at SS.
VIEWS_COMPARE_CORNERS := SS FF
VIEWS_COMPARE_TOLERANCE ?= 5
VIEWS_COMPARE_LIBERTY ?=

.PHONY: $(addprefix check-views-,$(VIEWS_COMPARE_CORNERS))

check-views: $(addprefix check-views-,$(VIEWS_COMPARE_CORNERS))

$(addprefix check-views-,$(VIEWS_COMPARE_CORNERS)): check-views-%: $(VIEWS_TOP)/roach_tsc_%.lib
	@$(RUN) views-compare-$* $(VIEWS_LOGS)/compare_$*.log $(VIEWS_ENV) VIEW_CORNER=$* \
	  VIEW_COMPARE_OUT=$(VIEWS)/check/routed_$*.tsv $(OPENROAD) -exit tests/layout/view_compare.tcl
	@$(PYTHON_EXE) tests/layout/view_compare.py --liberty $(or $(VIEWS_COMPARE_LIBERTY),$<) \
	  --routed $(VIEWS)/check/routed_$*.tsv --tolerance $(VIEWS_COMPARE_TOLERANCE)
