# Roach-TSC build

SHELL := /bin/bash
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3
STAMP := flow/common/stamp.sh
RUN := flow/common/run_stage.sh
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ASAP7_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: FORCE

# Farrow tile

TILE_BUILD := build/farrow_tile
TILE_THREADS ?= 8
TILE_CORNERS := SS TT FF
TILE_RTL := rtl/tsc_pkg.sv rtl/clock_gate.sv rtl/compressor_tree.sv rtl/prefix_adder.sv rtl/farrow_tile.sv
TILE_FLOW := flow/farrow_tile
TILE_COMMON := flow/common/platform.tcl flow/common/openroad.tcl $(TILE_FLOW)/settings.tcl
TILE_SDC := constraints/farrow_tile.func.sdc
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_LOGS := $(TILE_BUILD)/logs
TILE_ENV := env TILE_THREADS=$(TILE_THREADS) TILE_RTL="$(TILE_RTL)"
TILE_CHECK_ARGS ?=

.PHONY: tile tile-synth tile-scan tile-floorplan tile-pdn tile-place tile-cts tile-route tile-eco tile-final tile-gds tile-abstract tile-check tile-slices tile-record tile-runtime tile-clean

tile: tile-gds tile-abstract
tile-synth: $(TILE_BUILD)/1_synth.v
tile-scan: $(TILE_BUILD)/2_scan.odb
tile-floorplan: $(TILE_BUILD)/3_floorplan.odb
tile-pdn: $(TILE_BUILD)/4_pdn.odb
tile-place: $(TILE_BUILD)/5_place.odb
tile-cts: $(TILE_BUILD)/6_cts.odb
tile-route: $(TILE_BUILD)/6_route.odb
tile-eco: $(TILE_BUILD)/6_eco.odb
tile-final: $(TILE_BUILD)/6_final.odb
tile-gds: $(TILE_BUILD)/6_final.gds
tile-abstract: $(TILE_BUILD)/farrow_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/farrow_tile_$(corner).lib)

# Stage inputs by content
$(TILE_STAMPS)/synth.hash: FORCE
	@$(STAMP) $@ $(TILE_RTL) $(TILE_FLOW)/synth.tcl flow/common/platform.tcl
$(TILE_STAMPS)/scan.hash: $(TILE_STAMPS)/synth.hash FORCE
	@$(STAMP) $@ $< $(TILE_FLOW)/scan.tcl $(TILE_COMMON)
$(TILE_STAMPS)/floorplan.hash: $(TILE_STAMPS)/scan.hash FORCE
	@$(STAMP) $@ $< $(TILE_FLOW)/floorplan.tcl $(TILE_COMMON)
$(TILE_STAMPS)/pdn.hash: $(TILE_STAMPS)/floorplan.hash FORCE
	@$(STAMP) $@ $< $(TILE_FLOW)/pdn.tcl $(TILE_COMMON)
$(TILE_STAMPS)/place.hash: $(TILE_STAMPS)/pdn.hash FORCE
	@$(STAMP) $@ $< $(TILE_FLOW)/place.tcl flow/common/fanout_trees.tcl $(TILE_FLOW)/banks.tcl $(TILE_FLOW)/stitch.tcl \
	  $(TILE_FLOW)/report.tcl $(TILE_FLOW)/picture.tcl $(TILE_FLOW)/picture.py $(TILE_FLOW)/slices.py $(TILE_SDC) $(TILE_COMMON)
$(TILE_STAMPS)/cts.hash: $(TILE_STAMPS)/place.hash FORCE
	@$(STAMP) $@ $< $(TILE_FLOW)/cts.tcl $(TILE_FLOW)/report.tcl $(TILE_SDC) $(TILE_COMMON)
$(TILE_STAMPS)/route.hash: $(TILE_STAMPS)/cts.hash FORCE
	@$(STAMP) $@ $< $(TILE_FLOW)/route.tcl $(TILE_FLOW)/report.tcl $(TILE_SDC) $(TILE_COMMON)
$(TILE_STAMPS)/eco.hash: $(TILE_STAMPS)/route.hash FORCE
	@$(STAMP) $@ $< $(TILE_FLOW)/eco.tcl $(TILE_SDC) $(TILE_COMMON)
$(TILE_STAMPS)/final.hash: $(TILE_STAMPS)/eco.hash FORCE
	@$(STAMP) $@ $< $(TILE_FLOW)/final.tcl flow/common/fill.tcl $(TILE_FLOW)/report.tcl $(TILE_SDC) $(TILE_COMMON)
$(TILE_STAMPS)/gds.hash: $(TILE_STAMPS)/final.hash FORCE
	@$(STAMP) $@ $< flow/common/gds.py flow/common/gds_picture.py
$(TILE_STAMPS)/abstract.hash: $(TILE_STAMPS)/final.hash FORCE
	@$(STAMP) $@ $< $(TILE_FLOW)/abstract.tcl $(TILE_SDC) $(TILE_COMMON)

# Stages
$(TILE_BUILD)/1_synth.v: $(TILE_STAMPS)/synth.hash
	@$(RUN) tile-synth $(TILE_LOGS)/1_synth.log $(TILE_ENV) $(YOSYS) -c $(TILE_FLOW)/synth.tcl

$(TILE_BUILD)/2_scan.odb: $(TILE_STAMPS)/scan.hash | $(TILE_BUILD)/1_synth.v
	@$(RUN) tile-scan $(TILE_LOGS)/2_scan.log $(TILE_ENV) $(OPENROAD) -exit $(TILE_FLOW)/scan.tcl

$(TILE_BUILD)/3_floorplan.odb: $(TILE_STAMPS)/floorplan.hash | $(TILE_BUILD)/2_scan.odb
	@$(RUN) tile-floorplan $(TILE_LOGS)/3_floorplan.log $(TILE_ENV) $(OPENROAD) -exit $(TILE_FLOW)/floorplan.tcl

$(TILE_BUILD)/4_pdn.odb: $(TILE_STAMPS)/pdn.hash | $(TILE_BUILD)/3_floorplan.odb
	@$(RUN) tile-pdn $(TILE_LOGS)/4_pdn.log $(TILE_ENV) $(OPENROAD) -exit $(TILE_FLOW)/pdn.tcl

$(TILE_BUILD)/5_place.odb: $(TILE_STAMPS)/place.hash | $(TILE_BUILD)/4_pdn.odb
	@$(RUN) tile-place $(TILE_LOGS)/5_place.log $(TILE_ENV) $(OPENROAD) -exit $(TILE_FLOW)/place.tcl
	@$(RUN) tile-slices $(TILE_LOGS)/5_slices.log $(OPENROAD) -python -exit $(TILE_FLOW)/slices.py $(TILE_BUILD)
	@$(RUN) tile-picture $(TILE_LOGS)/5_picture.log $(TILE_ENV) $(OPENROAD) -exit $(TILE_FLOW)/picture.tcl
	@$(RUN) tile-picture-png $(TILE_LOGS)/5_picture_png.log $(PYTHON_EXE) $(TILE_FLOW)/picture.py $(TILE_BUILD)

$(TILE_BUILD)/6_cts.odb: $(TILE_STAMPS)/cts.hash | $(TILE_BUILD)/5_place.odb
	@$(RUN) tile-cts $(TILE_LOGS)/6_cts.log $(TILE_ENV) $(OPENROAD) -exit $(TILE_FLOW)/cts.tcl

$(TILE_BUILD)/6_route.odb: $(TILE_STAMPS)/route.hash | $(TILE_BUILD)/6_cts.odb
	@$(RUN) tile-route $(TILE_LOGS)/6_route.log $(TILE_ENV) $(OPENROAD) -exit $(TILE_FLOW)/route.tcl

$(TILE_BUILD)/6_eco.odb: $(TILE_STAMPS)/eco.hash | $(TILE_BUILD)/6_route.odb
	@$(RUN) tile-eco $(TILE_LOGS)/6_eco.log $(TILE_ENV) $(OPENROAD) -exit $(TILE_FLOW)/eco.tcl

$(TILE_BUILD)/6_final.odb: $(TILE_STAMPS)/final.hash | $(TILE_BUILD)/6_eco.odb
	@$(RUN) tile-final $(TILE_LOGS)/6_final.log $(TILE_ENV) $(OPENROAD) -exit $(TILE_FLOW)/final.tcl

$(TILE_BUILD)/6_final.gds: $(TILE_STAMPS)/gds.hash | $(TILE_BUILD)/6_final.odb
	@$(RUN) tile-gds $(TILE_LOGS)/6_gds.log klayout -b -r flow/common/gds.py -rd design=farrow_tile \
	  -rd def_file=$(TILE_BUILD)/6_final.def -rd out=$@ -rd lefs="$(ASAP7_LEFS)" -rd gds="$(ASAP7_GDS)"
	@$(RUN) tile-gds-picture $(TILE_LOGS)/6_gds_picture.log klayout -b -r flow/common/gds_picture.py \
	  -rd gds=$@ -rd out=$(TILE_BUILD)/reports/farrow_tile_routed.png -rd width=300

$(TILE_BUILD)/farrow_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/farrow_tile_$(corner).lib $(TILE_BUILD)/farrow_tile_$(corner).clock) &: $(TILE_STAMPS)/abstract.hash | $(TILE_BUILD)/6_final.odb
	@for corner in $(TILE_CORNERS); do \
	  $(RUN) tile-abstract-$$corner $(TILE_LOGS)/6_abstract_$$corner.log $(TILE_ENV) TILE_CORNER=$$corner $(OPENROAD) -exit $(TILE_FLOW)/abstract.tcl || exit 1; \
	done

# Reports and checks
tile-slices: $(TILE_BUILD)/5_place.odb
	@$(RUN) tile-slices $(TILE_LOGS)/5_slices.log $(OPENROAD) -python -exit $(TILE_FLOW)/slices.py $(TILE_BUILD)

tile-check: $(TILE_BUILD)/5_place.odb
	@$(RUN) tile-check $(TILE_LOGS)/check_floorplan.log $(OPENROAD) -python -exit $(TILE_FLOW)/check_floorplan.py $(TILE_CHECK_ARGS)

tile-record: $(TILE_BUILD)/5_place.odb
	@$(RUN) tile-record $(TILE_LOGS)/record.log $(PYTHON_EXE) $(TILE_FLOW)/record.py $(TILE_BUILD) runs/farrow_tile $(TILE_RTL)

tile-runtime:
	@for log in $(TILE_LOGS)/*.seconds; do printf '%-28s %6s s\n' "$$(basename $$log .seconds)" "$$(cat $$log)"; done

tile-clean:
	rm -rf $(TILE_BUILD)/stamps $(TILE_BUILD)/*.v $(TILE_BUILD)/*.odb $(TILE_BUILD)/*.def $(TILE_BUILD)/*.lef $(TILE_BUILD)/*.lib

# top level

TOP_BUILD := build/roach_tsc
TOP_THREADS ?= 4
TOP_CPUS ?=
TILE_VIEWS ?= build/farrow_tile
TOP_RTL := rtl/tsc_pkg.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv rtl/clock_gate.sv \
  rtl/prefix_adder.sv rtl/sample_distribution.sv rtl/output_register.sv rtl/capture_memory.sv \
  rtl/capture_unit.sv rtl/correlator.sv rtl/lms_update.sv rtl/config_sequencer.sv \
  rtl/cdc_handshake.sv rtl/ahb_slave.sv rtl/roach_tsc.sv
TOP_FLOW := flow/roach_tsc
TOP_SDC := constraints/roach_tsc.func.sdc
TOP_COMMON := flow/common/platform.tcl flow/common/openroad.tcl $(TOP_FLOW)/setup.tcl
TOP_TILE_VIEWS := $(TILE_VIEWS)/farrow_tile.lef $(TILE_VIEWS)/farrow_tile_SS.lib $(TILE_VIEWS)/farrow_tile_FF.lib
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_PIN := $(if $(TOP_CPUS),taskset -c $(TOP_CPUS))
TOP_ENV := env TOP_THREADS=$(TOP_THREADS) TOP_RTL="$(TOP_RTL)" TILE_VIEWS=$(TILE_VIEWS) TOP_BUILD_DIR=$(TOP_BUILD) $(TOP_PIN)

.PHONY: top-bumps top top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-vt top-final top-gds top-check top-runtime top-clean

top: top-gds
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/4_pdn.odb
top-place: $(TOP_BUILD)/5_place.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-grt: $(TOP_BUILD)/6_grt.odb
top-route: $(TOP_BUILD)/6_route.odb
top-eco: $(TOP_BUILD)/6_eco.odb
top-eco-vt: $(TOP_BUILD)/6_vt.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

# Stage inputs by content
$(TOP_STAMPS)/synth.hash: $(TOP_TILE_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_TILE_VIEWS) $(TOP_FLOW)/synth.tcl flow/common/platform.tcl
$(TOP_STAMPS)/scan.hash: $(TOP_STAMPS)/synth.hash FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/scan.tcl $(TOP_COMMON)
$(TOP_STAMPS)/floorplan.hash: $(TOP_STAMPS)/scan.hash FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON)
$(TOP_STAMPS)/pdn.hash: $(TOP_STAMPS)/floorplan.hash FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/pdn_check.tcl $(TOP_COMMON)
$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/pdn.hash FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/place.tcl $(TOP_FLOW)/stitch.tcl $(TOP_FLOW)/tile_drivers.tcl flow/common/fanout_trees.tcl $(TOP_FLOW)/report.tcl $(TOP_FLOW)/picture.py $(TOP_SDC) $(TOP_COMMON)

$(TOP_STAMPS)/cts.hash: $(TOP_STAMPS)/place.hash $(TILE_VIEWS)/farrow_tile_SS.clock $(TILE_VIEWS)/farrow_tile_FF.clock FORCE
	@$(STAMP) $@ $< $(TILE_VIEWS)/farrow_tile_SS.clock $(TILE_VIEWS)/farrow_tile_FF.clock $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/cts_shift_hold.tcl constraints/roach_tsc.shift.sdc $(TOP_FLOW)/clock_tree.tcl flow/common/fanout_trees.tcl $(TOP_FLOW)/layout_settings.tcl $(TOP_FLOW)/report.tcl $(TOP_SDC) $(TOP_COMMON)
$(TOP_STAMPS)/grt.hash: $(TOP_STAMPS)/cts.hash FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/grt.tcl $(TOP_FLOW)/layout_settings.tcl $(TOP_SDC) $(TOP_COMMON)
$(TOP_STAMPS)/route.hash: $(TOP_STAMPS)/grt.hash FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/route.tcl $(TOP_FLOW)/layout_settings.tcl $(TOP_FLOW)/report.tcl $(TOP_SDC) $(TOP_COMMON)
$(TOP_STAMPS)/vt.hash: $(TOP_STAMPS)/route.hash FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/eco_vt_extract.tcl $(TOP_FLOW)/eco_vt.tcl $(TOP_FLOW)/layout_settings.tcl $(TOP_SDC) $(TOP_COMMON)
$(TOP_STAMPS)/eco.hash: $(TOP_STAMPS)/vt.hash FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/layout_settings.tcl $(TOP_SDC) constraints/roach_tsc.shift.sdc $(TOP_COMMON)
$(TOP_STAMPS)/final.hash: $(TOP_STAMPS)/vt.hash FORCE
	@$(STAMP) $@ $< $(TOP_FLOW)/final.tcl flow/common/fill.tcl $(TOP_FLOW)/layout_settings.tcl $(TOP_FLOW)/report.tcl $(TOP_SDC) $(TOP_COMMON)
$(TOP_STAMPS)/gds.hash: $(TOP_STAMPS)/final.hash $(TILE_VIEWS)/6_final.gds FORCE
	@$(STAMP) $@ $< $(TILE_VIEWS)/6_final.gds flow/common/gds.py

# Stages
$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth.hash
	@$(RUN) top-synth $(TOP_LOGS)/1_synth.log $(TOP_ENV) $(YOSYS) -c $(TOP_FLOW)/synth.tcl

$(TOP_BUILD)/2_scan.odb: $(TOP_STAMPS)/scan.hash | $(TOP_BUILD)/1_synth.v
	@$(RUN) top-scan $(TOP_LOGS)/2_scan.log $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/scan.tcl

$(TOP_BUILD)/3_floorplan.odb: $(TOP_STAMPS)/floorplan.hash | $(TOP_BUILD)/2_scan.odb
	@$(RUN) top-floorplan $(TOP_LOGS)/3_floorplan.log $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/floorplan.tcl

$(TOP_BUILD)/4_pdn.odb: $(TOP_STAMPS)/pdn.hash | $(TOP_BUILD)/3_floorplan.odb
	@$(RUN) top-pdn $(TOP_LOGS)/4_pdn.log $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/pdn.tcl
	@$(RUN) top-pdn-check-VDD $(TOP_LOGS)/4_pdn_check_VDD.log env TOP_SUPPLY=VDD $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/pdn_check.tcl & \
	  check=$$!; \
	  $(RUN) top-pdn-check-VSS $(TOP_LOGS)/4_pdn_check_VSS.log env TOP_SUPPLY=VSS $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/pdn_check.tcl; \
	  status=$$?; wait $$check && exit $$status

$(TOP_BUILD)/5_place.odb: $(TOP_STAMPS)/place.hash | $(TOP_BUILD)/4_pdn.odb
	@$(RUN) top-place $(TOP_LOGS)/5_place.log $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/place.tcl
	@$(RUN) top-report $(TOP_LOGS)/5_report.log $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/report.tcl
	@$(RUN) top-picture $(TOP_LOGS)/5_picture.log $(TOP_PIN) $(PYTHON_EXE) $(TOP_FLOW)/picture.py $(TOP_BUILD)

$(TOP_BUILD)/6_cts.odb: $(TOP_STAMPS)/cts.hash | $(TOP_BUILD)/5_place.odb
	@$(RUN) top-cts $(TOP_LOGS)/6_cts.log $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/cts.tcl
	@$(RUN) top-cts-shift-hold $(TOP_LOGS)/6_cts_shift_hold.log $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/cts_shift_hold.tcl
	@$(RUN) top-cts-report $(TOP_LOGS)/6_cts_report.log $(TOP_ENV) env TOP_STAGE=6_cts $(OPENROAD) -exit $(TOP_FLOW)/report.tcl

$(TOP_BUILD)/6_grt.odb: $(TOP_STAMPS)/grt.hash | $(TOP_BUILD)/6_cts.odb
	@$(RUN) top-grt $(TOP_LOGS)/6_grt.log $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/grt.tcl

$(TOP_BUILD)/6_route.odb: $(TOP_STAMPS)/route.hash | $(TOP_BUILD)/6_grt.odb
	@$(RUN) top-route $(TOP_LOGS)/6_route.log $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/route.tcl

# Setup misses after routing are repaired by swapping threshold voltages in
# place, which needs no routing.
$(TOP_BUILD)/6_vt.odb: $(TOP_STAMPS)/vt.hash | $(TOP_BUILD)/6_route.odb
	@$(RUN) top-eco-vt-extract $(TOP_LOGS)/6_vt_extract.log $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/eco_vt_extract.tcl
	@$(RUN) top-eco-vt $(TOP_LOGS)/6_vt.log $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/eco_vt.tcl

# Hold misses after the swaps are mended by buffers and routed again. The
# stage's detailed route did not converge on the routed top (run
# make-signoff-4), so it stays out of the chain: TOP_FINAL_SOURCE=6_eco
# makes the final stage start from it.
$(TOP_BUILD)/6_eco.odb: $(TOP_STAMPS)/eco.hash | $(TOP_BUILD)/6_vt.odb
	@$(RUN) top-eco $(TOP_LOGS)/6_eco.log $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/eco.tcl

# The final stage starts from the threshold-voltage ECO.
$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/final.hash | $(TOP_BUILD)/6_vt.odb
	@$(RUN) top-final $(TOP_LOGS)/6_final.log $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/final.tcl
	@$(RUN) top-final-report $(TOP_LOGS)/6_final_report.log $(TOP_ENV) env TOP_STAGE=6_final $(OPENROAD) -exit $(TOP_FLOW)/report.tcl

$(TOP_BUILD)/6_final.gds: $(TOP_STAMPS)/gds.hash | $(TOP_BUILD)/6_final.odb
	@$(RUN) top-gds $(TOP_LOGS)/6_gds.log klayout -b -r flow/common/gds.py -rd design=roach_tsc \
	  -rd def_file=$(TOP_BUILD)/6_final.def -rd out=$@ \
	  -rd lefs="$(ASAP7_LEFS) $(TILE_VIEWS)/farrow_tile.lef $(ASAP7)/lef/fakeram_256x64.lef" \
	  -rd gds="$(ASAP7_GDS) $(TILE_VIEWS)/6_final.gds" -rd allow_empty=fakeram_256x64
	@$(RUN) top-gds-picture $(TOP_LOGS)/6_gds_picture.log klayout -b -r flow/common/gds_picture.py \
	  -rd gds=$@ -rd out=$(TOP_BUILD)/reports/roach_tsc_routed.png -rd width=800

# The final database's timing, one corner and one mode a session, as sign-off
# reads it (out of the chain: it reads the finished database only)
TOP_REPORT_CORNERS := SS TT FF
TOP_REPORT_MODES := func shift
.PHONY: top-corner-report
top-corner-report: $(TOP_BUILD)/6_final.odb
	@for mode in $(TOP_REPORT_MODES); do for corner in $(TOP_REPORT_CORNERS); do \
	  $(RUN) top-corner-report-$$mode-$$corner $(TOP_LOGS)/6_corner_$${mode}_$$corner.log \
	    $(TOP_ENV) TOP_CORNER=$$corner TOP_MODE=$$mode $(OPENROAD) -exit $(TOP_FLOW)/corner_report.tcl || exit 1; \
	done; done

# Write the bump feed points for sign-off's IR drop analysis (committed)
top-bumps: $(TOP_BUILD)/4_pdn.odb
	@$(RUN) top-bumps $(TOP_LOGS)/bumps.log $(TOP_ENV) $(OPENROAD) -exit $(TOP_FLOW)/bumps.tcl

# Checks
top-check: $(TOP_BUILD)/5_place.odb
	@$(RUN) top-check $(TOP_LOGS)/check_floorplan.log $(TOP_ENV) $(OPENROAD) -python -exit $(TOP_FLOW)/check_floorplan.py $(TOP_BUILD)/5_place.odb

top-runtime:
	@for log in $(TOP_LOGS)/*.seconds; do printf '%-28s %6s s\n' "$$(basename $$log .seconds)" "$$(cat $$log)"; done

top-clean:
	rm -rf $(TOP_STAMPS) $(TOP_BUILD)/*.v $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def

# Own sign-off scripts, one fragment per group

include $(sort $(wildcard mk/*.mk))

# verification and CI

SIGNOFF ?= signoff
GATE_ENV := env TILE_THREADS=$(TILE_THREADS) TOP_THREADS=$(TOP_THREADS)
TILE_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
TOP_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
# The bench and mutant runs are independent simulations, so CI gives them
# every core of the machine; their results do not depend on the count.
SIGNOFF_CORES ?= $(shell nproc)

.PHONY: test model-test bench-tile bench-top tile-gate early-tile early-top

model-test:
	python3 -m pytest -q model

bench-tile:
	$(SIGNOFF) run signoff/farrow_tile.toml --only $(TILE_SIGNOFF_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci_farrow_tile

bench-top:
	$(SIGNOFF) run signoff/roach_tsc.toml --only $(TOP_SIGNOFF_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci_roach_tsc

# Gate the placed tile on constraints, supplies and placement
# Shift mode is read for unmatched objects only: OpenSTA passes no edge through
# an ICG whose SE is held at 1, so every gated flop is unclocked there.
tile-gate: $(TILE_BUILD)/5_place.odb
	@$(RUN) tile-gate-func $(TILE_LOGS)/gate_func.log $(GATE_ENV) GATE_DB=$< GATE_SDC=constraints/farrow_tile.func.sdc $(OPENROAD) -exit flow/common/gate.tcl
	python3 flow/common/gate_log.py $(TILE_LOGS)/gate_func.log
	@$(RUN) tile-gate-shift $(TILE_LOGS)/gate_shift.log $(GATE_ENV) GATE_DB=$< GATE_SDC=constraints/farrow_tile.shift.sdc GATE_SKIP_ENDPOINTS=1 $(OPENROAD) -exit flow/common/gate.tcl
	python3 flow/common/gate_log.py $(TILE_LOGS)/gate_shift.log

early-tile: $(TILE_BUILD)/5_place.odb
	$(SIGNOFF) run signoff/farrow_tile.toml --early $< --out build/signoff/early_farrow_tile

# The early check of the top needs only the tile's ports, so it reads views
# written from the placed tile into a folder of their own, and synthesizes
# the top apart from the real build.
EARLY_TILE_VIEWS := $(TILE_BUILD)/early
EARLY_TOP_BUILD := build/roach_tsc_early

$(EARLY_TILE_VIEWS)/farrow_tile.lef $(EARLY_TILE_VIEWS)/farrow_tile_SS.lib $(EARLY_TILE_VIEWS)/farrow_tile_FF.lib &: $(TILE_BUILD)/5_place.odb $(TILE_FLOW)/abstract.tcl
	@for corner in SS FF; do \
	  $(RUN) tile-early-abstract-$$corner $(TILE_LOGS)/early_abstract_$$corner.log $(TILE_ENV) TILE_CORNER=$$corner \
	    TILE_ABSTRACT_STAGE=5_place TILE_ABSTRACT_DIR=$(EARLY_TILE_VIEWS) $(OPENROAD) -exit $(TILE_FLOW)/abstract.tcl || exit 1; \
	done

early-top: $(EARLY_TILE_VIEWS)/farrow_tile.lef
	$(MAKE) --no-print-directory top-synth TILE_VIEWS=$(EARLY_TILE_VIEWS) TOP_BUILD=$(EARLY_TOP_BUILD)
	$(SIGNOFF) run signoff/roach_tsc.toml --early $(EARLY_TOP_BUILD)/1_synth.v --out build/signoff/early_roach_tsc

test: model-test bench-tile bench-top tile-place tile-gate tile-check early-tile early-top lane-hold-test phase-step-test
	@echo "CI steps passed"

# Sign-off of release 1.1.1
# Every part runs even when an earlier one fails, so that one run lists all
# misses. The recipe fails at the end if any part failed. Parts that do not
# depend on each other run side by side, each into its own log under
# build/signoff/parts. Releases 1.0 and 1.1 are built first and compared
# with their released layouts, since the phase step ECO starts from release
# 1.1's changed top. The tile's sign-off runs beside the top's build. Every
# detailed route of an ECO runs alone: the lane hold ECO's (26 GB) ran out
# of memory beside a sign-off run (make-signoff-10). Thread counts are
# pinned so that the run repeats: the top builds on 8 threads and routes on
# 14, as in run exp-clock3, and each sign-off run takes the cores that the
# part beside it leaves. Releases 1.0 and 1.1 are signed off by make
# signoff-release-1-1, and the power recovery stages by their own targets.

SIGNOFF_LOG := build/signoff/make_signoff.log
SIGNOFF_PARTS_LOG := build/signoff/parts
SIGNOFF_TOP_THREADS ?= 8
SIGNOFF_ROUTE_THREADS ?= 14
SIGNOFF_SIDE_CORES ?= 7
SIGNOFF_SIM_THREADS ?= 4
SIGNOFF_ECO_THREADS ?= 14

.PHONY: signoff signoff-release-1-1 tile-signoff top-signoff

tile-signoff: $(TILE_BUILD)/6_final.gds $(TILE_BUILD)/farrow_tile.lef
	$(SIGNOFF) run signoff/farrow_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/farrow_tile

top-signoff: $(TOP_BUILD)/6_final.gds
	$(SIGNOFF) run signoff/roach_tsc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/roach_tsc

SIGNOFF_START = mkdir -p $(SIGNOFF_PARTS_LOG); \
	start=$$(date +%s); failed=$(SIGNOFF_PARTS_LOG)/failed; : > $$failed; \
	part() { \
	  name=$$1; shift; log=$(SIGNOFF_PARTS_LOG)/$$name.log; \
	  echo "== make signoff: $$name started at $$(date -u +%H:%M:%S), log $$log"; \
	  if $(MAKE) --no-print-directory "$$@" > $$log 2>&1; then \
	    echo "== make signoff: $$name passed at $$(date -u +%H:%M:%S)"; \
	  else \
	    echo "== make signoff: $$name FAILED at $$(date -u +%H:%M:%S)"; tail -n 5 $$log; echo $$name >> $$failed; \
	  fi; \
	}
SIGNOFF_END = seconds=$$(( $$(date +%s) - start )); \
	failed_parts=$$(tr '\n' ' ' < $$failed); \
	echo "make $@: $$seconds s, failed: $${failed_parts:-none}" | tee -a $(SIGNOFF_LOG); \
	test -z "$$failed_parts"

signoff:
	@$(SIGNOFF_START); \
	released() { \
	  if grep -q '^release-check' $$failed; then \
	    echo "== make signoff: $$1 skipped, a released layout differs"; echo $$1 >> $$failed; return 1; \
	  fi; \
	}; \
	part tile tile; \
	part release-check-tile release-check RELEASE_CHECK=$(TILE_BUILD)/; \
	part tile-signoff tile-signoff SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) & side=$$!; \
	part top top TOP_THREADS=$(SIGNOFF_TOP_THREADS) TOP_ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS); \
	wait $$side; \
	part lane-hold lane-hold LANE_HOLD_THREADS=$(SIGNOFF_ECO_THREADS) LANE_HOLD_ROUTE_THREADS=$(SIGNOFF_ECO_THREADS); \
	part release-check release-check; \
	if released phase-step; then \
	  part phase-step-synth phase-step-synth; \
	  part phase-step phase-step PHASE_STEP_THREADS=$(SIGNOFF_ECO_THREADS) PHASE_STEP_ROUTE_THREADS=$(SIGNOFF_ECO_THREADS); \
	  part phase-step-sim-checks phase-step-sim-checks SIM_THREADS=$(SIGNOFF_SIM_THREADS) & side=$$!; \
	  part phase-step-signoff phase-step-signoff SIGNOFF_CORES=$$(( $(SIGNOFF_CORES) - $(SIGNOFF_SIM_THREADS) )); \
	  wait $$side; \
	  part phase-step-layout-checks phase-step-layout-checks & \
	  part phase-step-views phase-step-views & \
	  wait; \
	fi; \
	$(SIGNOFF_END)

# Sign-off of releases 1.0 and 1.1, as make-signoff-11 ran it
signoff-release-1-1:
	@$(SIGNOFF_START); \
	part tile tile; \
	part tile-signoff tile-signoff SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES) & side=$$!; \
	part top top TOP_THREADS=$(SIGNOFF_TOP_THREADS) TOP_ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS); \
	wait $$side; \
	part lane-hold lane-hold LANE_HOLD_THREADS=$(SIGNOFF_ECO_THREADS) LANE_HOLD_ROUTE_THREADS=$(SIGNOFF_ECO_THREADS); \
	part sim-checks sim-checks SIM_THREADS=$(SIGNOFF_SIM_THREADS) & side=$$!; \
	part top-signoff top-signoff SIGNOFF_CORES=$$(( $(SIGNOFF_CORES) - $(SIGNOFF_SIM_THREADS) )); \
	wait $$side; \
	part lane-hold-sim-checks lane-hold-sim-checks SIM_THREADS=$(SIGNOFF_SIM_THREADS) & side=$$!; \
	part lane-hold-signoff lane-hold-signoff SIGNOFF_CORES=$$(( $(SIGNOFF_CORES) - $(SIGNOFF_SIM_THREADS) )); \
	wait $$side; \
	part layout-checks layout-checks; \
	part lane-hold-layout-checks lane-hold-layout-checks; \
	part views views check-views; \
	part lane-hold-views lane-hold-views; \
	$(SIGNOFF_END)
