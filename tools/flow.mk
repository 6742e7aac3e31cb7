# Tool commands of the flow

export THREADS ?= 4
export SYNTH_EFFORT ?= medium

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)
export LAYOUT_HOOKS := tools/layout.tcl
SIMULATE = poppy sim
BENCH_RUN = $(SIMULATE) -I tb -v $(CELL_MODELS) $(BENCH_FILES) --top brail_ifu_tb
MONITOR_RUN = $(BENCH_RUN) $(MONITOR_FILES) --top $(MONITOR_TOP)
EQUIVALENCE = tools/equiv.sh
LOG_CHECK = tools/check_log.sh
