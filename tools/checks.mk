# Target checks that the sign-off command does not make

CHECKS := build/checks
CHECK_SIMULATE = poppy sim -nospecify -f {files} --top {top}
CHECK_LIBRARY = -v {file}
CHECK_INCLUDE = +incdir+{folder}
CHECK_ACTIVITY = --activity {file} --activity-scope {scope} --activity-from {start}
CHECK_POWER = openroad -exit -no_init -no_splash

# The bench's runs for power start from zeros, because from an unknown state the gate models carry
# unknowns that reset does not clear into the issue data, and the bench then fails
CHECK_BENCH_SIMULATE = poppy sim -nospecify --x-initial 0 -f {files} --top {top}

# The latest netlist of each level, and the sign-off parasitics of each level where its sign-off has run
SLICE_NETLIST ?= $(firstword $(wildcard build/ifu_slice/final.v build/ifu_slice/placed.v) build/ifu_slice/synth.v)
TOP_NETLIST ?= $(firstword $(wildcard build/brail_ifu/final.v build/brail_ifu/placed.v) build/brail_ifu/synth.v)
SLICE_SPEF ?= $(firstword $(wildcard build/signoff/ifu_slice/parasitics/SS.spef build/ifu_slice/final.spef))
TOP_SPEF ?= $(firstword $(wildcard build/signoff/brail_ifu/parasitics/SS.spef build/brail_ifu/final.spef))
MACRO_MODELS := $(wildcard rtl/macros/*.sv)

.PHONY: checks check-scan check-xprop check-power check-slvt check-spares

# Run every check, then fail if any failed
checks:
	@failed=""; \
	for target in check-scan check-xprop check-power check-slvt check-spares; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "Checks failed:$$failed"; exit 1; fi; \
	echo "Checks passed"

# Shift through every chain of the slice, then of the flat top
check-scan:
	status=0; \
	python3 scripts/check_scan.py --top ifu_slice --chains 4 --netlist $(SLICE_NETLIST) --models $(MACRO_MODELS) \
	  --out $(CHECKS)/scan_slice --simulate "$(CHECK_SIMULATE)" --library "$(CHECK_LIBRARY)" || status=1; \
	python3 scripts/check_scan.py --top brail_ifu --chains 34 --netlist $(TOP_NETLIST) $(SLICE_NETLIST) --models $(MACRO_MODELS) \
	  --out $(CHECKS)/scan_top --simulate "$(CHECK_SIMULATE)" --library "$(CHECK_LIBRARY)" || status=1; \
	exit $$status

# Reset the synthesized netlists from an unknown state, in four states
check-xprop:
	status=0; \
	python3 scripts/check_xprop.py --top ifu_slice --netlist build/ifu_slice/synth.v --models $(MACRO_MODELS) \
	  --out $(CHECKS)/xprop_slice --simulate "$(CHECK_SIMULATE)" --library "$(CHECK_LIBRARY)" || status=1; \
	python3 scripts/check_xprop.py --top brail_ifu --netlist build/brail_ifu/synth.v build/ifu_slice/synth.v --models $(MACRO_MODELS) \
	  --out $(CHECKS)/xprop_top --simulate "$(CHECK_SIMULATE)" --library "$(CHECK_LIBRARY)" || status=1; \
	exit $$status

# Measure the power of the bench's three workloads at SS, the clock gating and the SRAM enables at idle
check-power:
	python3 scripts/check_power.py --slice $(SLICE_NETLIST) --top $(TOP_NETLIST) \
	  $(if $(SLICE_SPEF),--slice-spef $(SLICE_SPEF)) $(if $(TOP_SPEF),--top-spef $(TOP_SPEF)) \
	  --models $(MACRO_MODELS) --bench tb/ifu_tb_pkg.sv tb/brail_ifu_tb.sv --out $(CHECKS)/power \
	  --simulate "$(CHECK_BENCH_SIMULATE)" \
	  --library "$(CHECK_LIBRARY)" --include "$(CHECK_INCLUDE)" --activity "$(CHECK_ACTIVITY)" --power "$(CHECK_POWER)"

check-slvt:
	python3 scripts/check_slvt.py --slice $(SLICE_NETLIST) --top $(TOP_NETLIST)

# Count the spare groups of both final layouts by region, each unconnected
# Each against the plan of the placement that its layout comes from
check-spares: build/ifu_slice/final.def $(TOP)/final_spare_plan.tsv
	status=0; \
	python3 scripts/spares.py build/ifu_slice/final.def --plan build/ifu_slice/spare_plan.tsv --lef $(SC_LEF) || status=1; \
	python3 scripts/spares.py $(TOP)/final.def --plan $(TOP)/final_spare_plan.tsv --lef $(SC_LEF) || status=1; \
	exit $$status
