# Layout checks of the hierarchy

# Inputs
# The sign-off runs write each level's layout netlist, parasitics, IR
# results and report.json. Point LAYOUT_TOP and LAYOUT_TILE elsewhere, for
# example at the placed views below, to check other databases.
LAYOUT_OUT ?= build/layout_checks
LAYOUT_TOP ?= build/signoff/roach_tsc
LAYOUT_TILE ?= build/signoff/farrow_tile
LAYOUT_TOP_DB ?= build/roach_tsc/6_final.odb
LAYOUT_TILE_DB ?= build/farrow_tile/6_final.odb
LAYOUT_TOP_PLACED ?= build/roach_tsc/5_place.odb
LAYOUT_TILE_BUILD ?= build/farrow_tile
LAYOUT_SLICES ?= build/farrow_tile/slices.tsv
LAYOUT_POWER_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
LAYOUT_CLOCKS ?= propagated

# Sessions
STA ?= sta
LAYOUT_THREADS ?= 4
LAYOUT_JOBS ?= 4
FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF
CLOCK_CORNERS := SS TT FF
CLOCK_ARGS ?=
LAYOUT_ENV = env LAYOUT_TOP=$(LAYOUT_TOP) LAYOUT_TILE=$(LAYOUT_TILE) LAYOUT_CLOCKS=$(LAYOUT_CLOCKS)

.PHONY: layout-checks check-flat-timing check-clock check-slvt check-outline check-banks check-ir \
  layout-views layout-bad-inputs

layout-checks:
	@$(MAKE) --no-print-directory -k check-slvt check-outline check-banks check-ir check-clock check-flat-timing

# Flat timing, one session per mode and corner
check-flat-timing:
	@mkdir -p $(LAYOUT_OUT)/flat
	@rm -f $(LAYOUT_OUT)/flat/flat_*.tsv
	@echo "== flat timing of $(LAYOUT_TOP) with $(LAYOUT_TILE), $(LAYOUT_JOBS) sessions at once"
	-@$(MAKE) --no-print-directory -k -j $(LAYOUT_JOBS) $(addprefix layout-flat-,$(FLAT_SESSIONS))
	@$(PYTHON_EXE) tests/layout/flat_summary.py $(LAYOUT_OUT)/flat $(subst -,_,$(FLAT_SESSIONS))

layout-flat-%:
	@set -o pipefail; $(LAYOUT_ENV) LAYOUT_MODE=$(word 1,$(subst -, ,$*)) LAYOUT_CORNER=$(word 2,$(subst -, ,$*)) \
	  LAYOUT_OUT=$(LAYOUT_OUT)/flat $(STA) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit tests/layout/flat_timing.tcl 2>&1 \
	  | tee $(LAYOUT_OUT)/flat/flat_$(subst -,_,$*).log | grep --line-buffered '^FLAT'

# Clock insertion and skew, one session per corner
check-clock:
	@mkdir -p $(LAYOUT_OUT)/clock
	@rm -f $(LAYOUT_OUT)/clock/clock_*.tsv $(LAYOUT_OUT)/clock/clock_*.info
	@echo "== dac_clk arrival in $(LAYOUT_TOP) with $(LAYOUT_TILE)"
	-@$(MAKE) --no-print-directory -k -j $(LAYOUT_JOBS) $(addprefix layout-clock-,$(CLOCK_CORNERS))
	@$(PYTHON_EXE) tests/layout/clock_summary.py $(LAYOUT_OUT)/clock $(CLOCK_ARGS)

layout-clock-%:
	@set -o pipefail; $(LAYOUT_ENV) LAYOUT_MODE=func LAYOUT_CORNER=$* LAYOUT_OUT=$(LAYOUT_OUT)/clock \
	  $(STA) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit tests/layout/clock_arrival.tcl 2>&1 \
	  | tee $(LAYOUT_OUT)/clock/clock_$*.log | grep --line-buffered '^\(FLAT\|CLOCK\)'

# SLVT share
check-slvt:
	@$(PYTHON_EXE) tests/layout/slvt_share.py --top $(LAYOUT_TOP)/layout/final.v --tile $(LAYOUT_TILE)/layout/final.v

# Outline, starting utilization and channels
check-outline:
	@$(OPENROAD) -python -exit tests/layout/outline.py --tile-build $(LAYOUT_TILE_BUILD) --top-placed $(LAYOUT_TOP_PLACED) \
	  --tile-db $(LAYOUT_TILE_DB) --top-db $(LAYOUT_TOP_DB) 2>&1 | grep '^OUTLINE'; exit $${PIPESTATUS[0]}

# Bank slices on the final tile
check-banks:
	@$(PYTHON_EXE) tests/layout/banks.py --db $(LAYOUT_TILE_DB) --slices $(LAYOUT_SLICES) \
	  --report $(LAYOUT_TILE)/report.json --work $(LAYOUT_OUT)/banks

# Summed IR drop
check-ir:
	@$(PYTHON_EXE) tests/layout/ir_sum.py --tile $(LAYOUT_TILE) --top $(LAYOUT_TOP) --liberty $(LAYOUT_POWER_LIBERTY)

# Views of unrouted databases
# The netlists and estimated parasitics stand in for the sign-off output
# until the routed layouts exist, for example
# LAYOUT_TOP=$(LAYOUT_OUT)/5_place/roach_tsc. The databases are read as they
# stand and never remade from here, so this target starts no flow stage.
LAYOUT_VIEWS ?= 5_place
LAYOUT_VIEW_TILE_DB ?= build/farrow_tile/5_place.odb
LAYOUT_VIEW_TOP_DB ?= build/roach_tsc/5_place.odb
LAYOUT_VIEW_IR ?= 0

layout-views:
	@for view in farrow_tile:$(LAYOUT_VIEW_TILE_DB) roach_tsc:$(LAYOUT_VIEW_TOP_DB); do \
	  level=$${view%%:*}; \
	  $(RUN) layout-views-$$level $(LAYOUT_OUT)/$(LAYOUT_VIEWS)/$$level.log env VIEW_LEVEL=$$level VIEW_DB=$${view#*:} \
	    VIEW_OUT=$(LAYOUT_OUT)/$(LAYOUT_VIEWS)/$$level VIEW_IR=$(LAYOUT_VIEW_IR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	    $(OPENROAD) -exit tests/layout/unrouted_views.tcl || exit 1; \
	done

# Deliberately bad inputs
# Each check is run once on one of these and must fail there.
layout-bad-inputs:
	@mkdir -p $(LAYOUT_OUT)/bad
	$(PYTHON_EXE) tests/layout/bad_text.py slvt $(LAYOUT_TILE)/layout/final.v $(LAYOUT_OUT)/bad/tile_slvt/layout/final.v
	$(PYTHON_EXE) tests/layout/bad_text.py clock $(LAYOUT_TOP) $(LAYOUT_OUT)/bad/top_clock
	$(OPENROAD) -python -exit tests/layout/bad_layout.py channel $(dir $(LAYOUT_TOP_PLACED)) $(LAYOUT_OUT)/bad/top_channel
	$(OPENROAD) -python -exit tests/layout/bad_layout.py bank $(LAYOUT_TILE_DB) $(LAYOUT_SLICES) $(LAYOUT_OUT)/bad/tile_bank.odb
	$(PYTHON_EXE) tests/layout/bad_text.py ir $(LAYOUT_TILE) $(LAYOUT_OUT)/bad/tile_ir
