# Hand-off views of both levels

HANDOFF := build/handoff

.PHONY: top-abstract top-views handoff-views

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

# Every view of both levels under one folder
# The slow and fast Liberty views of both levels carry an estimate line. The slice's minimum period covers its
# register paths through the SRAMs, whose models exist only at the typical corner, and the top's timer checks it at
# every slice.
HANDOFF_LEVELS := ifu_slice:build/ifu_slice brail_ifu:$(TOP)
ESTIMATE = /* Estimate: the minimum period of the slice covers paths through SRAMs (fakeram_256x128, fakeram_32x46, fakeregfile_128x64) whose models exist only at the typical corner */
HANDOFF_VIEWS = $(foreach level,ifu_slice brail_ifu,$(level).gds $(level).lef $(level).v \
  $(foreach corner,SS TT FF,$(level)_$(corner).lib $(level)_$(corner).spef) $(foreach mode,func shift capture,$(level)_$(mode).sdc)) \
  ifu_slice_common.sdc ifu_slice_ports.sdc

handoff-views: build/ifu_slice/final.def build/ifu_slice/final.gds build/ifu_slice/ifu_slice.lef \
  build/ifu_slice/ifu_slice_slow.lib build/ifu_slice/ifu_slice_typical.lib build/ifu_slice/ifu_slice_fast.lib \
  $(TOP)/final.def $(TOP)/final.gds $(TOP)/brail_ifu.lef top-views \
  $(foreach level,ifu_slice brail_ifu,$(foreach corner,SS TT FF,$(HANDOFF)/$(level)_$(corner).spef))
	@mkdir -p $(HANDOFF)
	@set -e; for entry in $(HANDOFF_LEVELS); do \
	  level=$${entry%%:*}; folder=$${entry#*:}; \
	  echo "Copying the views of $$level from $$folder"; \
	  cp $$folder/final.gds $(HANDOFF)/$$level.gds; \
	  cp $$folder/$$level.lef $(HANDOFF)/$$level.lef; \
	  cp $$folder/final.v $(HANDOFF)/$$level.v; \
	  cp $$folder/$${level}_typical.lib $(HANDOFF)/$${level}_TT.lib; \
	  sed '1a $(ESTIMATE)' $$folder/$${level}_slow.lib > $(HANDOFF)/$${level}_SS.lib; \
	  sed '1a $(ESTIMATE)' $$folder/$${level}_fast.lib > $(HANDOFF)/$${level}_FF.lib; \
	  for mode in func shift capture; do cp constraints/$${level}_$$mode.sdc $(HANDOFF)/; done; \
	done
	@cp constraints/ifu_slice_common.sdc constraints/ifu_slice_ports.sdc $(HANDOFF)/
	@missing=""; for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF)/$$view || missing="$$missing $$view"; done; \
	if [ -n "$$missing" ]; then echo "Missing hand-off views:$$missing"; exit 1; fi
	@echo "Hand-off views in $(HANDOFF): $(words $(HANDOFF_VIEWS)) files"
