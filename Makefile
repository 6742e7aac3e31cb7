# Brail-IFU build

SHELL := /bin/bash

LEVEL ?= ifu_slice
EARLY_LEVELS := ifu_slice
SIGNOFF_LEVELS := ifu_slice

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 4

# Content stamps
# A stamp is rewritten only when its source's content changes, so a fresh
# checkout, whose files all carry new dates, redoes only the stages whose
# inputs really changed.
STAMPS := build/stamps
deps = $(filter build/%,$(1)) $(patsubst %,$(STAMPS)/%.md5,$(filter-out build/%,$(1)))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: FORCE
FORCE:

include tools/flow.mk
-include tools/top.mk
-include tools/checks.mk
include tools/handoff.mk

# Libraries of every level: the slow corner, RVT and LVT, and the SRAM views
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_LIST ?= RVT LVT
CELL_GROUPS := INVBUF SIMPLE AO OA SEQ
MACROS := fakeram_256x128 fakeram_32x46 fakeregfile_128x64
export LIB_FILES := $(foreach vt,$(VT_LIST),$(foreach group,$(CELL_GROUPS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2[12]*.lib*)))
export FAST_LIB_FILES := $(foreach vt,$(VT_LIST),$(foreach group,$(CELL_GROUPS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2[12]*.lib*)))
TYPICAL_LIB_FILES := $(foreach vt,$(VT_LIST),$(foreach group,$(CELL_GROUPS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2[12]*.lib*)))
export ADDITIONAL_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,$(subst SLVT,SL,$(subst LVT,L,$(subst RVT,R,$(VT_LIST)))),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Flops only with a scan twin, no latches, and the platform's small cells kept out
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

.PHONY: synth floorplan place route gds views final layout-picture slice-picture model bench early ci-flow ci signoff handoff clean check-floorplan equiv

synth: build/$(LEVEL)/synth.v
floorplan: build/$(LEVEL)/1_floorplan.odb
place: build/$(LEVEL)/placed.def
route: build/$(LEVEL)/11_eco.odb
gds: build/$(LEVEL)/final.gds
final: gds views

# Slice synthesis
SLICE_RTL ?= rtl/ifu_slice.sv $(wildcard rtl/slice_*.sv rtl/ram_*.sv) rtl/ifu_clock_gate.sv

build/ifu_slice/synth.v: $(call deps,$(SLICE_RTL) constraints/ifu_slice_flow.sdc constraints/ifu_slice_common.sdc constraints/ifu_slice_ports.sdc tools/synth.tcl)
	mkdir -p build/ifu_slice
	DESIGN_NAME=ifu_slice RESULTS_DIR=build/ifu_slice VERILOG_FILES="$(SLICE_RTL)" SDC_FILE=constraints/ifu_slice_flow.sdc \
	  $(SYNTHESIZE) 2>&1 | tee build/ifu_slice/synth.log; test $${PIPESTATUS[0]} -eq 0

# Slice layout, one saved database a stage
SLICE_FLOW = RESULTS_DIR=build/ifu_slice $(LAYOUT)
SLICE_COMMON = flow/ifu_slice/setup.tcl constraints/ifu_slice_flow.sdc

build/ifu_slice/1_floorplan.odb: $(call deps,build/ifu_slice/synth.v flow/ifu_slice/floorplan.tcl $(SLICE_COMMON))
	$(SLICE_FLOW) -log build/ifu_slice/1_floorplan.log flow/ifu_slice/floorplan.tcl

build/ifu_slice/2_scan.odb: $(call deps,build/ifu_slice/1_floorplan.odb flow/ifu_slice/scan_swap.tcl $(SLICE_COMMON))
	$(SLICE_FLOW) -log build/ifu_slice/2_scan.log flow/ifu_slice/scan_swap.tcl

build/ifu_slice/3_grid.odb: $(call deps,build/ifu_slice/2_scan.odb flow/ifu_slice/power_grid.tcl $(SLICE_COMMON))
	$(SLICE_FLOW) -log build/ifu_slice/3_grid.log flow/ifu_slice/power_grid.tcl

build/ifu_slice/4_global.odb: $(call deps,build/ifu_slice/3_grid.odb flow/ifu_slice/global_place.tcl $(SLICE_COMMON))
	$(SLICE_FLOW) -log build/ifu_slice/4_global.log flow/ifu_slice/global_place.tcl

# Spare groups, fixed where the logic is, ahead of the chains that leave them out
build/ifu_slice/4_spares.odb: $(call deps,build/ifu_slice/4_global.odb flow/ifu_slice/spares.tcl flow/spares.tcl $(SLICE_COMMON))
	$(SLICE_FLOW) -log build/ifu_slice/4_spares.log flow/ifu_slice/spares.tcl

build/ifu_slice/5_stitch.odb: $(call deps,build/ifu_slice/4_spares.odb flow/ifu_slice/scan_stitch.tcl $(SLICE_COMMON))
	$(SLICE_FLOW) -log build/ifu_slice/5_stitch.log flow/ifu_slice/scan_stitch.tcl

build/ifu_slice/placed.def: $(call deps,build/ifu_slice/5_stitch.odb flow/ifu_slice/place.tcl $(SLICE_COMMON))
	$(SLICE_FLOW) -log build/ifu_slice/6_place.log flow/ifu_slice/place.tcl

# Slice clock tree to the final layout, timed at the slow and fast corners
SLICE_ROUTED = flow/ifu_slice/corners.tcl constraints/ifu_slice_flow.sdc constraints/ifu_slice_common.sdc \
  constraints/ifu_slice_ports.sdc $(LAYOUT_HOOKS)

build/ifu_slice/7_cts.odb: $(call deps,build/ifu_slice/placed.def flow/ifu_slice/clock_tree.tcl $(SLICE_ROUTED))
	$(SLICE_FLOW) -log build/ifu_slice/7_cts.log flow/ifu_slice/clock_tree.tcl

build/ifu_slice/8_repair.odb: $(call deps,build/ifu_slice/7_cts.odb flow/ifu_slice/repair.tcl $(SLICE_ROUTED))
	$(SLICE_FLOW) -log build/ifu_slice/8_repair.log flow/ifu_slice/repair.tcl

build/ifu_slice/9_global.odb: $(call deps,build/ifu_slice/8_repair.odb flow/ifu_slice/global_route.tcl $(SLICE_ROUTED))
	$(SLICE_FLOW) -log build/ifu_slice/9_global.log flow/ifu_slice/global_route.tcl

build/ifu_slice/10_route.odb: $(call deps,build/ifu_slice/9_global.odb flow/ifu_slice/detail_route.tcl $(SLICE_ROUTED))
	$(SLICE_FLOW) -log build/ifu_slice/10_route.log flow/ifu_slice/detail_route.tcl

build/ifu_slice/11_eco.odb: $(call deps,build/ifu_slice/10_route.odb flow/ifu_slice/eco.tcl $(SLICE_ROUTED))
	$(SLICE_FLOW) -log build/ifu_slice/11_eco.log flow/ifu_slice/eco.tcl

build/ifu_slice/12_fill.odb: $(call deps,build/ifu_slice/11_eco.odb flow/ifu_slice/fill.tcl $(SLICE_ROUTED))
	$(SLICE_FLOW) -log build/ifu_slice/12_fill.log flow/ifu_slice/fill.tcl

# The final stage also writes final.odb, final.v, final.sdc, final.spef and the abstract ifu_slice.lef
build/ifu_slice/final.def: $(call deps,build/ifu_slice/12_fill.odb flow/ifu_slice/final.tcl flow/spares.tcl $(SLICE_ROUTED))
	$(SLICE_FLOW) -log build/ifu_slice/13_final.log flow/ifu_slice/final.tcl

# Slice GDS from the kit's cell layouts, with the SRAMs as black boxes
build/ifu_slice/final.gds: $(call deps,build/ifu_slice/final.def flow/ifu_slice/gds.py)
	RESULTS_DIR=build/ifu_slice klayout -zz -r flow/ifu_slice/gds.py > build/ifu_slice/14_gds.log 2>&1 || { tail -5 build/ifu_slice/14_gds.log; exit 1; }
	tail -1 build/ifu_slice/14_gds.log

# Timing views of the routed slice for the top, one session a corner
SLICE_VIEW = build/ifu_slice/final.def flow/ifu_slice/views.tcl flow/ifu_slice/setup.tcl constraints/ifu_slice_view.sdc \
  constraints/ifu_slice_common.sdc constraints/ifu_slice_ports.sdc
views: build/ifu_slice/ifu_slice_slow.lib build/ifu_slice/ifu_slice_typical.lib build/ifu_slice/ifu_slice_fast.lib

build/ifu_slice/ifu_slice_slow.lib: $(call deps,$(SLICE_VIEW))
	VIEW_CORNER=slow $(SLICE_FLOW) -log build/ifu_slice/15_view_slow.log flow/ifu_slice/views.tcl

# The slow view's session also writes the spread of the slice's register clock arrivals, for the top's clock ECO
build/ifu_slice/ifu_slice_slow_spread.txt: build/ifu_slice/ifu_slice_slow.lib
	test -s $@

build/ifu_slice/ifu_slice_typical.lib: $(call deps,$(SLICE_VIEW))
	VIEW_CORNER=typical LIB_FILES="$(TYPICAL_LIB_FILES)" $(SLICE_FLOW) -log build/ifu_slice/15_view_typical.log flow/ifu_slice/views.tcl

build/ifu_slice/ifu_slice_fast.lib: $(call deps,$(SLICE_VIEW))
	VIEW_CORNER=fast LIB_FILES="$(FAST_LIB_FILES)" $(SLICE_FLOW) -log build/ifu_slice/15_view_fast.log flow/ifu_slice/views.tcl

# Picture of the routed slice for the documents
layout-picture: doc/ifu_slice_layout.png
doc/ifu_slice_layout.png: $(call deps,build/ifu_slice/final.def flow/ifu_slice/layout_picture.tcl)
	RESULTS_DIR=build/ifu_slice PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/ifu_slice/layout_picture.tcl > build/ifu_slice/picture.log 2>&1

# Picture of the placed slice
slice-picture: build/ifu_slice/placed.png
build/ifu_slice/placed.png: $(call deps,build/ifu_slice/placed.def flow/ifu_slice/picture.tcl)
	RESULTS_DIR=build/ifu_slice QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/ifu_slice/picture.tcl > build/ifu_slice/picture.log 2>&1

# Floorplan and scan targets of the placed slice, and constraints that match nothing
check-floorplan: build/ifu_slice/placed.def
	python3 scripts/check_floorplan.py build/ifu_slice build/ifu_slice/placed.def
	python3 scripts/check_slice_pins.py build/ifu_slice/pin_table.tsv --def build/ifu_slice/placed.def
	$(LOG_CHECK) build/ifu_slice/synth.log build/ifu_slice/[0-9]_*.log

# Equivalence of the placed slice with its RTL, scan held off
equiv: build/ifu_slice/placed.def
	$(EQUIVALENCE) ifu_slice build/ifu_slice $(SLICE_RTL)

model:
	$(MAKE) -C model

# Testbench runs on the RTL, each with its own seed, passing on a last line of BENCH PASS
BENCH_FILES ?= $(wildcard rtl/*.sv) $(wildcard rtl/macros/*.sv) tb/ifu_tb_pkg.sv tb/brail_ifu_tb.sv
BENCH_TESTS ?= full_load idle partial_load successor gated empty dependency redirect registers reset_core reset_reg traffic
CELL_MODELS := $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
bench:
	mkdir -p build/bench
	seed=1; for test in $(BENCH_TESTS); do \
	  echo "Running $$test"; \
	  $(BENCH_RUN) +test=$$test +seed=$$seed \
	    > build/bench/$$test.log 2>&1 || { tail -20 build/bench/$$test.log; exit 1; }; \
	  tail -1 build/bench/$$test.log; \
	  tail -1 build/bench/$$test.log | grep -qx 'BENCH PASS' || exit 1; \
	  seed=$$((seed + 1)); \
	done

# Hazard cases of the redirect run, with its bench seed, each counted in its window by a monitor beside the testbench
.PHONY: hazard-windows
hazard-windows: MONITOR_FILES = tb/hazard_windows.sv
hazard-windows: MONITOR_TOP = hazard_windows
hazard-windows:
	mkdir -p build/hazards
	seed=0; for test in $(BENCH_TESTS); do seed=$$((seed + 1)); [ $$test = redirect ] && break; done; \
	[ "$$test" = redirect ] || { echo "redirect is not in BENCH_TESTS"; exit 1; }; \
	echo "Running redirect with seed $$seed and the hazard window monitor"; \
	$(MONITOR_RUN) +test=redirect +seed=$$seed \
	  > build/hazards/redirect.log 2>&1 || { tail -20 build/hazards/redirect.log; exit 1; }
	tail -9 build/hazards/redirect.log
	grep -qx 'BENCH PASS' build/hazards/redirect.log
	tail -1 build/hazards/redirect.log | grep -qx 'HAZARD WINDOWS PASS'

# Constraints and taps of every level before routing
early: $(addprefix early-,$(EARLY_LEVELS))
early-ifu_slice: build/ifu_slice/placed.def
	signoff run signoff/ifu_slice.toml --early $< --out build/ifu_slice/early

ci-flow: build/ifu_slice/placed.def check-floorplan equiv check-top-floorplan

# Landing checks: the slice flow, the early runs, the hazard windows, and the design, bench, coverage and mutants
# of both levels
CI_CHECKS := lock,design,bench,coverage,mutants
ci: ci-flow early hazard-windows
	mkdir -p build/ci
	@echo "Running the function checks of ifu_slice and brail_ifu side by side"
	signoff run signoff/ifu_slice.toml --only $(CI_CHECKS) --out build/ci/ifu_slice > build/ci/ifu_slice.log 2>&1 & slice=$$!; \
	signoff run signoff/brail_ifu.toml --only $(CI_CHECKS) --out build/ci/brail_ifu > build/ci/brail_ifu.log 2>&1 & top=$$!; \
	wait $$slice; slice_status=$$?; \
	wait $$top; top_status=$$?; \
	for level in ifu_slice brail_ifu; do echo "Function checks of $$level"; cat build/ci/$$level.log; done; \
	echo "Function checks exit with $$slice_status (ifu_slice) and $$top_status (brail_ifu)"; \
	[ $$slice_status -eq 0 ] && [ $$top_status -eq 0 ]

# Every level to GDS and through the sign-off command, then the project's own
# checks; each runs even when one before it fails, and any failure fails make
signoff:
	@failed=""; \
	for target in $(addprefix signoff-,$(SIGNOFF_LEVELS)) checks flat-timing clock-report; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "Sign-off failed:$$failed"; exit 1; fi; \
	echo "Sign-off targets ran; only SIGNOFF PASS is signed off:"; \
	for level in $(SIGNOFF_LEVELS); do \
	  python3 -c 'import json, sys; print("  " + sys.argv[1] + ": SIGNOFF " + json.load(open(sys.argv[2]))["verdict"])' \
	    $$level build/signoff/$$level/report.json || exit 1; \
	done

# Hand-off views for integration: GDS, LEF, Liberty, netlists, parasitics and constraints
handoff: handoff-views
signoff-ifu_slice: final
	signoff run signoff/ifu_slice.toml --out build/signoff/ifu_slice

clean:
	rm -rf build/*
