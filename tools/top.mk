# Tool commands of the top level

TOP_SYNTHESIZE = gatesyn tools/synth_top.tcl
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

TOP := build/brail_ifu
TOP_RTL ?= $(wildcard rtl/*.sv)
SLICE_LEF ?= build/ifu_slice/ifu_slice.lef
SLICE_LIBS ?= $(wildcard build/ifu_slice/ifu_slice_slow.lib)
TOP_ENV = RESULTS_DIR=$(TOP) SDC_FILE=constraints/brail_ifu_func.sdc NETLIST=$(TOP)/synth.v \
  SLICE_LEF=$(SLICE_LEF) SLICE_LIBS="$(SLICE_LIBS)"
TOP_FLOW = $(TOP_ENV) $(LAYOUT)

EARLY_LEVELS += brail_ifu
SIGNOFF_LEVELS += brail_ifu

.PHONY: top-synth top-floorplan top-place top-route top-drop top-picture early-brail_ifu signoff-brail_ifu

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/1_floorplan.odb
top-place: $(TOP)/placed.def
top-route: $(TOP)/4_spine_usage.rpt
top-drop: $(TOP)/5_drop_VSS.csv
top-picture: $(TOP)/placed.png

# The slice abstract comes with the slice's placement
build/ifu_slice/ifu_slice.lef: build/ifu_slice/placed.def
	test -f $@

# Top synthesis with the slice as a black box
$(TOP)/synth.v: $(TOP_RTL) constraints/brail_ifu_func.sdc tools/synth_top.tcl
	mkdir -p $(TOP)
	$(TOP_ENV) VERILOG_FILES="$(TOP_RTL)" $(TOP_SYNTHESIZE) 2>&1 | tee $(TOP)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Top layout, one saved database a stage
$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(SLICE_LEF) flow/brail_ifu/floorplan.tcl flow/brail_ifu/pins.tcl
	$(TOP_FLOW) -log $(TOP)/1_floorplan.log flow/brail_ifu/floorplan.tcl

$(TOP)/2_power_grid.odb: $(TOP)/1_floorplan.odb flow/brail_ifu/power_grid.tcl
	$(TOP_FLOW) -log $(TOP)/2_power_grid.log flow/brail_ifu/power_grid.tcl

$(TOP)/placed.def: $(TOP)/2_power_grid.odb flow/brail_ifu/place.tcl flow/brail_ifu/load.tcl
	$(TOP_FLOW) -log $(TOP)/3_place.log flow/brail_ifu/place.tcl

$(TOP)/4_spine_usage.rpt: $(TOP)/placed.def flow/brail_ifu/global_route.tcl
	$(TOP_FLOW) -log $(TOP)/4_global_route.log flow/brail_ifu/global_route.tcl

$(TOP)/5_drop_VSS.csv: $(TOP)/placed.def flow/brail_ifu/drop.tcl flow/brail_ifu/bumps.tcl
	$(TOP_FLOW) -log $(TOP)/5_drop.log flow/brail_ifu/drop.tcl

$(TOP)/placed.png: $(TOP)/placed.def flow/brail_ifu/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ $(TOP_ENV) $(PICTURE) flow/brail_ifu/picture.tcl > $(TOP)/picture.log 2>&1

# Constraints and taps of the placed top
early-brail_ifu: $(TOP)/placed.def
	signoff run signoff/brail_ifu.toml --early $< --out $(TOP)/early

signoff-brail_ifu:
	signoff run signoff/brail_ifu.toml
