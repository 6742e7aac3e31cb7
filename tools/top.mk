# Tool commands of the top level

TOP_SYNTHESIZE = gatesyn tools/synth_top.tcl
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
KLAYOUT_RUN = klayout -zz -r

TOP := build/brail_ifu
TOP_RTL ?= $(wildcard rtl/*.sv)
SLICE_LEF ?= build/ifu_slice/ifu_slice.lef
SLICE_LIBS ?= $(wildcard build/ifu_slice/ifu_slice_slow.lib)
SLICE_FAST_LIBS ?= build/ifu_slice/ifu_slice_fast.lib
SLICE_GDS ?= build/ifu_slice/final.gds
SLICE_VIEWS := $(SLICE_LEF) build/ifu_slice/ifu_slice_slow.lib $(SLICE_FAST_LIBS)
TOP_ENV = RESULTS_DIR=$(TOP) SDC_FILE=constraints/brail_ifu_flow.sdc NETLIST=$(TOP)/synth.v \
  SLICE_LEF=$(SLICE_LEF) SLICE_LIBS="$(SLICE_LIBS)"
TOP_FLOW = $(TOP_ENV) $(LAYOUT)

# Stages behind placement read both corners and the layout tool's hooks
TOP_ROUTE_FLOW = $(TOP_ENV) FAST_LIB_FILES="$(FAST_LIB_FILES)" SLICE_FAST_LIBS="$(SLICE_FAST_LIBS)" \
  FLOW_HOOKS=tools/top_hooks.tcl $(LAYOUT)
TOP_CORNERS = flow/brail_ifu/corners.tcl flow/brail_ifu/fences.tcl tools/top_hooks.tcl constraints/brail_ifu_flow.sdc

EARLY_LEVELS += brail_ifu
SIGNOFF_LEVELS += brail_ifu

.PHONY: top-synth top-floorplan top-place top-spine top-scan top-cts top-route top-final top-gds top-drop top-picture top-layout-picture \
  early-brail_ifu signoff-brail_ifu flat-timing clock-report check-top-floorplan top-clock-arrivals

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/1_floorplan.odb
top-place: $(TOP)/placed.def
top-spine: $(TOP)/4_spine_usage.rpt
top-scan: $(TOP)/4_scan.odb
top-cts: $(TOP)/6_repair.odb
top-route: $(TOP)/9_eco.odb
top-final: $(TOP)/final.def
top-gds: $(TOP)/final.gds
top-drop: $(TOP)/5_drop_VSS.csv
top-picture: $(TOP)/placed.png
top-layout-picture: doc/brail_ifu_layout.png

# The slice abstract comes with the slice's final layout
build/ifu_slice/ifu_slice.lef: build/ifu_slice/final.def
	test -f $@

# The top rebuilds when the content of the slice's abstract or views changes, not their dates. The abstract's pins
# are checked against the slice's pin table before the top reads it.
content = $(patsubst %,$(STAMPS)/%.md5,$(1))
SLICE_CONTENT = $(call content,$(SLICE_LEF) build/ifu_slice/ifu_slice_slow.lib $(SLICE_FAST_LIBS))

# Top synthesis with the slice as a black box, read from its abstract, which is built first. Synthesis times the
# slice's ports from its slow view, so it is redone when the views change: a working build that kept the release 1.2
# netlist after the slice changed placed and routed a different top from a clean build of the same commit.
$(TOP)/synth.v: $(call deps,$(TOP_RTL) constraints/brail_ifu_flow.sdc tools/synth_top.tcl) $(SLICE_CONTENT) | $(SLICE_LEF)
	mkdir -p $(TOP)
	$(TOP_ENV) VERILOG_FILES="$(TOP_RTL)" $(TOP_SYNTHESIZE) 2>&1 | tee $(TOP)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Top layout, one saved database a stage
$(TOP)/1_floorplan.odb: $(call deps,$(TOP)/synth.v flow/brail_ifu/floorplan.tcl flow/brail_ifu/pins.tcl scripts/check_slice_pins.py scripts/check_top_floorplan.py) $(SLICE_CONTENT)
	python3 scripts/check_slice_pins.py build/ifu_slice/pin_table.tsv --lef $(SLICE_LEF)
	$(TOP_FLOW) -log $(TOP)/1_floorplan.log flow/brail_ifu/floorplan.tcl
	python3 scripts/check_top_floorplan.py $(TOP)/1_floorplan.def --slice-lef $(SLICE_LEF) --figures $(TOP)/floorplan.vars || { rm -f $@; exit 1; }

$(TOP)/2_power_grid.odb: $(call deps,$(TOP)/1_floorplan.odb flow/brail_ifu/power_grid.tcl)
	$(TOP_FLOW) -log $(TOP)/2_power_grid.log flow/brail_ifu/power_grid.tcl

$(TOP)/placed.def: $(call deps,$(TOP)/2_power_grid.odb flow/brail_ifu/place.tcl flow/brail_ifu/load.tcl flow/brail_ifu/fences.tcl flow/brail_ifu/spares.tcl flow/spares.tcl)
	$(TOP_FLOW) -log $(TOP)/3_place.log flow/brail_ifu/place.tcl

$(TOP)/4_spine_usage.rpt: $(call deps,$(TOP)/placed.def flow/brail_ifu/global_route.tcl)
	$(TOP_FLOW) -log $(TOP)/4_global_route.log flow/brail_ifu/global_route.tcl

# Scan chains, clock tree and repair behind it
$(TOP)/4_scan.odb: $(call deps,$(TOP)/placed.def flow/brail_ifu/scan.tcl flow/brail_ifu/test_trees.tcl flow/brail_ifu/fences.tcl tools/top_hooks.tcl)
	$(TOP_ROUTE_FLOW) -log $(TOP)/4_scan.log flow/brail_ifu/scan.tcl

# The builder's own tree by default; TOP_CLOCK_TREE=clock_trunk lays the hand trunk with its chains instead
TOP_CLOCK_TREE ?= cts
$(TOP)/5_cts.odb: $(call deps,$(TOP)/4_scan.odb flow/brail_ifu/$(TOP_CLOCK_TREE).tcl flow/brail_ifu/clock_chains.tcl flow/brail_ifu/test_trees.tcl flow/brail_ifu/fences.tcl flow/spares.tcl tools/top_hooks.tcl) $(SLICE_CONTENT)
	$(TOP_ROUTE_FLOW) -log $(TOP)/5_cts.log flow/brail_ifu/$(TOP_CLOCK_TREE).tcl

$(TOP)/6_repair.odb: $(call deps,$(TOP)/5_cts.odb flow/brail_ifu/repair.tcl $(TOP_CORNERS))
	$(TOP_ROUTE_FLOW) -log $(TOP)/6_repair.log flow/brail_ifu/repair.tcl

# Routing, the timing ECO, fill and the final views
$(TOP)/7_groute.odb: $(call deps,$(TOP)/6_repair.odb flow/brail_ifu/groute.tcl $(TOP_CORNERS))
	$(TOP_ROUTE_FLOW) -log $(TOP)/7_groute.log flow/brail_ifu/groute.tcl

# The routed layout takes the current netlist as an ECO by default
# The top of commit 09379cf, laid out on the RTL before the repairs that follow it, is built in build/eco_base from
# that commit's own files, and rtl_eco.tcl makes the current netlist's logic change on its routed database.
# TOP_LAYOUT=new routes the current netlist's own placement instead.
TOP_LAYOUT ?= eco
TOP_ECO_COMMIT := 09379cf
TOP_ECO_BASE := build/eco_base/build/brail_ifu
ifeq ($(TOP_LAYOUT),eco)
$(TOP)/8_route.odb: $(call deps,flow/brail_ifu/rtl_eco.tcl $(TOP_CORNERS)) $(TOP_ECO_BASE)/9_eco.odb $(TOP)/synth.v $(SLICE_CONTENT)
	cp $(TOP_ECO_BASE)/floorplan.vars $(TOP_ECO_BASE)/7_groute.guide $(TOP)/
	ECO_BASE_DB=$(TOP_ECO_BASE)/9_eco.odb ECO_BASE_GUIDE=$(TOP_ECO_BASE)/7_groute.guide \
	  $(TOP_ROUTE_FLOW) -log $(TOP)/8_route.log flow/brail_ifu/rtl_eco.tcl
else
$(TOP)/8_route.odb: $(call deps,$(TOP)/7_groute.odb flow/brail_ifu/route.tcl flow/brail_ifu/detours.tcl $(TOP_CORNERS))
	$(TOP_ROUTE_FLOW) -log $(TOP)/8_route.log flow/brail_ifu/route.tcl
endif

# The final layout's spare groups are those placed by the layout it was routed from: commit 09379cf's placement
# for the ECO, the current placement otherwise. The spare check reads that placement's plan.
ifeq ($(TOP_LAYOUT),eco)
TOP_SPARE_PLAN := $(TOP_ECO_BASE)/spare_plan.tsv
else
TOP_SPARE_PLAN := $(TOP)/spare_plan.tsv
endif
$(TOP)/final_spare_plan.tsv: $(TOP)/final.def
	cp $(TOP_SPARE_PLAN) $@

$(TOP_ECO_BASE)/9_eco.odb:
	rm -rf build/eco_base
	mkdir -p build/eco_base/build
	git archive $(TOP_ECO_COMMIT) | tar -x -C build/eco_base
	$(MAKE) -C build/eco_base build/brail_ifu/9_eco.odb THREADS=$(THREADS) > build/eco_base.log 2>&1 || { tail -20 build/eco_base.log; exit 1; }

$(TOP)/9_eco.odb: $(call deps,$(TOP)/8_route.odb flow/brail_ifu/eco.tcl flow/brail_ifu/detours.tcl flow/brail_ifu/clock_chains.tcl $(TOP_CORNERS)) \
  $(call content,build/ifu_slice/ifu_slice_slow_spread.txt)
	$(TOP_ROUTE_FLOW) -log $(TOP)/9_eco.log flow/brail_ifu/eco.tcl

$(TOP)/final.def: $(call deps,$(TOP)/9_eco.odb flow/brail_ifu/final.tcl flow/spares.tcl $(TOP_CORNERS))
	$(TOP_ROUTE_FLOW) -log $(TOP)/10_final.log flow/brail_ifu/final.tcl

# GDS of the top with the eight slices merged in
$(TOP)/final.gds: $(call deps,$(TOP)/final.def flow/brail_ifu/gds.py) $(call content,$(SLICE_GDS)) $(SLICE_CONTENT)
	RESULTS_DIR=$(TOP) SLICE_GDS=$(SLICE_GDS) SLICE_LEF=$(SLICE_LEF) $(KLAYOUT_RUN) flow/brail_ifu/gds.py > $(TOP)/11_gds.log 2>&1 || { tail -5 $(TOP)/11_gds.log; exit 1; }
	tail -1 $(TOP)/11_gds.log

$(TOP)/5_drop_VSS.csv: $(call deps,$(TOP)/placed.def flow/brail_ifu/drop.tcl flow/brail_ifu/bumps.tcl)
	$(TOP_FLOW) -log $(TOP)/5_drop.log flow/brail_ifu/drop.tcl

# Picture of the routed top for the documents
doc/brail_ifu_layout.png: $(TOP)/final.def flow/brail_ifu/layout_picture.tcl
	RESULTS_DIR=$(TOP) SLICE_LEF=$(SLICE_LEF) PICTURE=$@ $(PICTURE) flow/brail_ifu/layout_picture.tcl > $(TOP)/layout_picture.log 2>&1

$(TOP)/placed.png: $(TOP)/placed.def flow/brail_ifu/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ $(TOP_ENV) $(PICTURE) flow/brail_ifu/picture.tcl > $(TOP)/picture.log 2>&1

# Clock arrival at the slices' registers and the top's after repair, a corner a session, on global routes
top-clock-arrivals: $(TOP)/clock_arrivals.rpt
$(TOP)/clock_arrivals.rpt: $(call deps,$(TOP)/6_repair.odb flow/brail_ifu/clock_arrivals.tcl)
	ARRIVAL_ROUTE=1 ARRIVAL_GATES=1 ARRIVAL_CORNER=slow STAGE_DB=$(TOP)/6_repair.odb $(TOP_ENV) $(LAYOUT) \
	  -log $(TOP)/clock_arrivals_slow.log flow/brail_ifu/clock_arrivals.tcl
	ARRIVAL_ROUTE=1 ARRIVAL_GATES=1 ARRIVAL_CORNER=fast STAGE_DB=$(TOP)/6_repair.odb $(TOP_ENV) LIB_FILES="$(FAST_LIB_FILES)" \
	  SLICE_LIBS="$(SLICE_FAST_LIBS)" $(LAYOUT) -log $(TOP)/clock_arrivals_fast.log flow/brail_ifu/clock_arrivals.tcl
	grep -h "^Clock arrival" $(TOP)/clock_arrivals_slow.log $(TOP)/clock_arrivals_fast.log | tee $@

# Floorplan of the placed top, with the power grid's straps
check-top-floorplan: $(TOP)/placed.def
	python3 scripts/check_top_floorplan.py $(TOP)/placed.def --slice-lef $(SLICE_LEF) --figures $(TOP)/floorplan.vars \
	  --spare-plan $(TOP)/spare_plan.tsv

# Constraints and taps of the placed top
early-brail_ifu: $(TOP)/placed.def build/ifu_slice/ifu_slice_typical.lib
	signoff run signoff/brail_ifu.toml --early $< --out $(TOP)/early

# Complete sign-off of the top, on the final layout
signoff-brail_ifu: $(TOP)/final.def $(TOP)/final.gds build/ifu_slice/ifu_slice_typical.lib
	signoff run signoff/brail_ifu.toml --out build/signoff/brail_ifu

# Flat timing and the flat clock tree across both levels, from each level's sign-off layout and parasitics
TOP_SIGNOFF := build/signoff/brail_ifu
SLICE_SIGNOFF := build/signoff/ifu_slice
FLAT_INPUTS := $(foreach out,$(TOP_SIGNOFF) $(SLICE_SIGNOFF),$(out)/layout/final.v $(out)/parasitics/SS.spef $(out)/parasitics/FF.spef)
FLAT_ENV = TOP_SIGNOFF=$(TOP_SIGNOFF) SLICE_SIGNOFF=$(SLICE_SIGNOFF) PROJECT_ROOT=$(CURDIR)

flat-timing: $(TOP)/flat_timing.rpt
$(TOP)/flat_timing.rpt: $(FLAT_INPUTS) scripts/flat_timing.tcl $(wildcard constraints/brail_ifu_*.sdc)
	rm -f $@ $@.part; status=0; \
	for mode in func shift capture; do for corner in SS FF; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_ENV) $(LAYOUT) scripts/flat_timing.tcl > $(TOP)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(RESULT|PASS|FAIL)' $(TOP)/flat_$${mode}_$$corner.log | tee -a $@.part || { echo "FAIL: no result for $$mode at $$corner" | tee -a $@.part; status=1; }; \
	done; done; \
	test $$status -eq 0 && mv $@.part $@

clock-report: $(TOP)/clock_tree.rpt
$(TOP)/clock_tree.rpt: $(FLAT_INPUTS) scripts/clock_tree_report.tcl constraints/brail_ifu_func.sdc
	rm -f $@ $@.part; status=0; \
	for corner in SS FF; do \
	  CLOCK_CORNER=$$corner $(FLAT_ENV) $(LAYOUT) scripts/clock_tree_report.tcl > $(TOP)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -vE '^(read |\[)' $(TOP)/clock_tree_$$corner.log | tail -16 | tee -a $@.part; \
	  grep -q "^PASS: clk_core insertion delay and skew at $$corner" $(TOP)/clock_tree_$$corner.log || status=1; \
	done; \
	test $$status -eq 0 && mv $@.part $@
