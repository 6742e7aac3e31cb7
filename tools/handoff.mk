# Hand-off views of both levels

HANDOFF := build/handoff

.PHONY: top-abstract top-views handoff-views handoff-copies handoff-sdc

# Top abstract from the final layout
top-abstract: $(TOP)/brail_ifu.lef
$(TOP)/brail_ifu.lef: $(call deps,$(TOP)/final.def flow/brail_ifu/abstract.tcl)
	$(TOP_ENV) $(LAYOUT) -log $(TOP)/12_abstract.log flow/brail_ifu/abstract.tcl

# Pass when a sign-off report's extraction passed on the given layout, and with 'whole' also when no check was left out
PARASITICS_PASSED = python3 -c 'import hashlib, json, sys; report = json.load(open(sys.argv[1])); \
  digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
  sys.exit(report["checks"].get("parasitics", {}).get("status") != "pass" or report["inputs"].get(sys.argv[2]) != digest \
  or (sys.argv[3:] == ["whole"] and len(report["not_run"]) > 0))'

# Parasitics of a level, from its whole sign-off run where that run extracted the current layout, else from an
# extraction run of the sign-off command alone
$(HANDOFF)/%_SS.spef $(HANDOFF)/%_TT.spef $(HANDOFF)/%_FF.spef: build/%/final.def
	@mkdir -p $(HANDOFF)
	@if test -f build/signoff/$*/report.json && $(PARASITICS_PASSED) build/signoff/$*/report.json $< whole; then \
	  echo "Parasitics of $* from its sign-off run"; \
	  folder=build/signoff/$*/parasitics; \
	else \
	  echo "Parasitics of $* from an extraction run, since no whole sign-off run extracted this layout"; \
	  signoff run signoff/$*.toml --only parasitics -j $(THREADS) --out $(HANDOFF)/$*_extract || exit 1; \
	  $(PARASITICS_PASSED) $(HANDOFF)/$*_extract/report.json $< || { echo "The extraction of $* did not pass"; exit 1; }; \
	  folder=$(HANDOFF)/$*_extract/parasitics; \
	fi; \
	for corner in SS TT FF; do cp $$folder/$$corner.spef $(HANDOFF)/$*_$$corner.spef || exit 1; done

# Top timing views, one session a corner, on the parasitics of that corner
TOP_VIEW = $(TOP)/final.def flow/brail_ifu/views.tcl constraints/brail_ifu_view.sdc constraints/brail_ifu_func.sdc
top-views: $(TOP)/brail_ifu_slow.lib $(TOP)/brail_ifu_typical.lib $(TOP)/brail_ifu_fast.lib

$(TOP)/brail_ifu_slow.lib: $(call deps,$(TOP_VIEW) build/ifu_slice/ifu_slice_slow.lib) $(HANDOFF)/brail_ifu_SS.spef
	$(TOP_ENV) VIEW_CORNER=slow SLICE_LIBS=build/ifu_slice/ifu_slice_slow.lib VIEW_SPEF=$(HANDOFF)/brail_ifu_SS.spef \
	  $(LAYOUT) -log $(TOP)/13_view_slow.log flow/brail_ifu/views.tcl

$(TOP)/brail_ifu_typical.lib: $(call deps,$(TOP_VIEW) build/ifu_slice/ifu_slice_typical.lib) $(HANDOFF)/brail_ifu_TT.spef
	$(TOP_ENV) VIEW_CORNER=typical LIB_FILES="$(TYPICAL_LIB_FILES)" SLICE_LIBS=build/ifu_slice/ifu_slice_typical.lib \
	  VIEW_SPEF=$(HANDOFF)/brail_ifu_TT.spef $(LAYOUT) -log $(TOP)/13_view_typical.log flow/brail_ifu/views.tcl

$(TOP)/brail_ifu_fast.lib: $(call deps,$(TOP_VIEW) build/ifu_slice/ifu_slice_fast.lib) $(HANDOFF)/brail_ifu_FF.spef
	$(TOP_ENV) VIEW_CORNER=fast LIB_FILES="$(FAST_LIB_FILES)" SLICE_LIBS=build/ifu_slice/ifu_slice_fast.lib \
	  VIEW_SPEF=$(HANDOFF)/brail_ifu_FF.spef $(LAYOUT) -log $(TOP)/13_view_fast.log flow/brail_ifu/views.tcl

# Every view of both levels under one folder, each copied from its level's build
# The slow and fast Liberty views of both levels carry an estimate line. The slice's minimum period covers its
# register paths through the SRAMs, whose models exist only at the typical corner, and the top's timer checks it at
# every slice.
HANDOFF_LEVELS := ifu_slice brail_ifu
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := SS TT FF
ESTIMATE = /* Estimate: the minimum period of the slice covers paths through SRAMs (fakeram_256x128, fakeram_32x46, fakeregfile_128x64) whose models exist only at the typical corner */

define handoff_copies
$(HANDOFF)/$(1).gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1).lef: build/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1).v: build/$(1)/final.def
	@mkdir -p $$(@D)
	cp build/$(1)/final.v $$@

$(HANDOFF)/$(1)_TT.lib: build/$(1)/$(1)_typical.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)_SS.lib: build/$(1)/$(1)_slow.lib
	@mkdir -p $$(@D)
	sed '1a $$(ESTIMATE)' $$< > $$@

$(HANDOFF)/$(1)_FF.lib: build/$(1)/$(1)_fast.lib
	@mkdir -p $$(@D)
	sed '1a $$(ESTIMATE)' $$< > $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# Hand-off constraints, one file a level, mode and corner, with every port budget resolved on the final layout
# Both the writing and the check run in OpenROAD's timer, where the sign-off command reads the constraints. In laypnr
# the arrival script sdc.tcl takes another branch, and the slice's final.sdc of release 1.2 names another reference pin.
TIMER = openroad -exit -no_init -no_splash -threads 1
HANDOFF_LEFS_ifu_slice = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
HANDOFF_LEFS_brail_ifu = $(TECH_LEF) $(SC_LEF)
CORNER_LIBS_SS = $(LIB_FILES) $(ADDITIONAL_LIBS)
CORNER_LIBS_TT = $(TYPICAL_LIB_FILES) $(ADDITIONAL_LIBS)
CORNER_LIBS_FF = $(FAST_LIB_FILES) $(ADDITIONAL_LIBS)
SLICE_VIEW_SS := slow
SLICE_VIEW_TT := typical
SLICE_VIEW_FF := fast
HANDOFF_CHECK := $(HANDOFF)/check

# Arguments: level, mode, corner
define handoff_sdc
$(HANDOFF)/$(1)_$(2)_$(3).sdc: $(call deps,scripts/handoff_sdc.tcl $(wildcard constraints/$(1)_*.sdc)) build/$(1)/final.def \
  $(HANDOFF)/$(1)_$(3).spef $(if $(filter brail_ifu,$(1)),build/ifu_slice/ifu_slice.lef build/ifu_slice/ifu_slice_$(SLICE_VIEW_$(3)).lib)
	@mkdir -p $(HANDOFF_CHECK)
	@echo "Writing $$@"
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$$@ PROJECT_ROOT=$(CURDIR) \
	  HANDOFF_LEFS="$$(HANDOFF_LEFS_$(1)) $(if $(filter brail_ifu,$(1)),build/ifu_slice/ifu_slice.lef)" \
	  HANDOFF_LIBS="$$(CORNER_LIBS_$(3)) $(if $(filter brail_ifu,$(1)),build/ifu_slice/ifu_slice_$(SLICE_VIEW_$(3)).lib)" \
	  HANDOFF_DEF=build/$(1)/final.def HANDOFF_SPEF=$(HANDOFF)/$(1)_$(3).spef \
	  $(TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_write.log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_write.log; rm -f $$@; exit 1; }

$(HANDOFF_CHECK)/$(1)_$(2)_$(3)_project.tsv: $(call deps,scripts/handoff_slacks.tcl $(wildcard constraints/$(1)_*.sdc)) \
  $(HANDOFF)/$(1).v $(HANDOFF)/$(1)_$(3).spef $(if $(filter brail_ifu,$(1)),$(HANDOFF)/ifu_slice.lef $(HANDOFF)/ifu_slice_$(3).lib)
	$$(call time_ports,$(1),$(2),$(3),project,$(CURDIR)/constraints/$(1)_$(2).sdc)

$(HANDOFF_CHECK)/$(1)_$(2)_$(3)_handoff.tsv: $(call deps,scripts/handoff_slacks.tcl) $(HANDOFF)/$(1)_$(2)_$(3).sdc \
  $(HANDOFF)/$(1).v $(HANDOFF)/$(1)_$(3).spef $(if $(filter brail_ifu,$(1)),$(HANDOFF)/ifu_slice.lef $(HANDOFF)/ifu_slice_$(3).lib)
	$$(call time_ports,$(1),$(2),$(3),handoff,$(HANDOFF)/$(1)_$(2)_$(3).sdc)

$(HANDOFF_CHECK)/$(1)_$(2)_$(3).rpt: $(call deps,scripts/compare_port_slacks.py) \
  $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_project.tsv $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_handoff.tsv
	@python3 scripts/compare_port_slacks.py "$(1) $(2) $(3)" --project $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_project.tsv \
	  --handoff $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_handoff.tsv --log $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_handoff.log \
	  --sdc $(HANDOFF)/$(1)_$(2)_$(3).sdc --other-log $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_project.log \
	  --other-log $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_write.log > $$@.part; status=$$$$?; \
	  if [ $$$$status -ne 0 ]; then grep -v -e '^  [a-z_]* *[a-z]* *[0-9]* ports' -e '^FAIL ' $$@.part | head -30; fi; \
	  tail -1 $$@.part; test $$$$status -eq 0 || { rm -f $$@.part; exit 1; }; \
	  mv $$@.part $$@
endef

# Port slacks of one level, mode, corner and side in a session of the timer on the hand-off views alone
time_ports = @mkdir -p $(HANDOFF_CHECK); echo "Timing $(1) in $(2) at $(3) with the $(4) constraints"; \
  CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SIDE=$(4) CHECK_SDC=$(5) CHECK_SLACKS=$@ \
  CHECK_LEFS="$(HANDOFF_LEFS_$(1)) $(if $(filter brail_ifu,$(1)),$(HANDOFF)/ifu_slice.lef)" \
  CHECK_LIBS="$(CORNER_LIBS_$(3)) $(if $(filter brail_ifu,$(1)),$(HANDOFF)/ifu_slice_$(3).lib)" \
  CHECK_NETLIST=$(HANDOFF)/$(1).v CHECK_SPEF=$(HANDOFF)/$(1)_$(3).spef \
  $(TIMER) scripts/handoff_slacks.tcl > $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_$(4).log 2>&1 \
  || { tail -5 $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_$(4).log; rm -f $@; exit 1; }

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(level)_$(mode)_$(corner).sdc)))
HANDOFF_REPORTS := $(patsubst %.sdc,$(HANDOFF_CHECK)/%.rpt,$(HANDOFF_SDCS))

# Every hand-off SDC against the project's constraints
handoff-sdc: $(HANDOFF)/sdc_check.rpt
$(HANDOFF)/sdc_check.rpt: $(HANDOFF_REPORTS)
	@cat $^ | grep -E '^(PASS|FAIL) ' > $@
	@echo "Hand-off constraints: $$(grep -c '^PASS ' $@) of $(words $^) read alone and time every port as the project's do"

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).lef $(level).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef)) $(HANDOFF_SDCS)
handoff-copies: $(addprefix $(HANDOFF)/,$(filter-out %.sdc %.spef,$(HANDOFF_VIEWS)))

# Copy the views, then write and check the constraints, up to THREADS sessions at once
handoff-views: build/ifu_slice/final.def build/ifu_slice/final.gds build/ifu_slice/ifu_slice.lef \
  build/ifu_slice/ifu_slice_slow.lib build/ifu_slice/ifu_slice_typical.lib build/ifu_slice/ifu_slice_fast.lib \
  $(TOP)/final.def $(TOP)/final.gds $(TOP)/brail_ifu.lef top-views \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef))
	@$(MAKE) --no-print-directory -j $(THREADS) handoff-copies handoff-sdc
	@echo "Hand-off constraints passing the check: $$(grep -c '^PASS ' $(HANDOFF)/sdc_check.rpt) of $(words $(HANDOFF_SDCS))"
	@missing=""; for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF)/$$view || missing="$$missing $$view"; done; \
	if [ -n "$$missing" ]; then echo "Missing hand-off views:$$missing"; exit 1; fi
	@echo "Hand-off views in $(HANDOFF): $(words $(HANDOFF_VIEWS)) files"
