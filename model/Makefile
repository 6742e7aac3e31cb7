# Protocol models

BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -std=c11 -O2 -mcx16

MODELS := fill_miss fetch_pipe fetch_rtl fetch_rtl_buffer fetch_rtl_live
FILL_MISS_BROKEN := 1 2 3 4
FETCH_PIPE_BROKEN := 1 2 3 4 5 6 7
FETCH_RTL_BUFFER_BROKEN := 1 2
FETCH_RTL_LIVE_BROKEN := 10

.PHONY: model broken clean
.SECONDARY:

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

# Each broken variant must fail, so a pass here is an error.
broken: $(foreach v,$(FILL_MISS_BROKEN),$(BUILD)/fill_miss_v$(v).fail) \
        $(foreach v,$(FETCH_PIPE_BROKEN),$(BUILD)/fetch_pipe_v$(v).fail) \
        $(foreach v,$(FETCH_RTL_BUFFER_BROKEN),$(BUILD)/fetch_rtl_buffer_v$(v).fail) \
        $(foreach v,$(FETCH_RTL_LIVE_BROKEN),$(BUILD)/fetch_rtl_live_v$(v).fail) \
        $(BUILD)/fetch_rtl_short.fail

$(BUILD):
	mkdir -p $@

# Select a variant by rewriting the VARIANT constant
$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/fill_miss_v%.m: fill_miss.m | $(BUILD)
	sed 's/^  VARIANT : 0;/  VARIANT : $*;/' $< > $@

$(BUILD)/fetch_pipe_v%.m: fetch_pipe.m | $(BUILD)
	sed 's/^  VARIANT : 0;/  VARIANT : $*;/' $< > $@

# Set constants of the RTL model
set = -e 's/^  $(1) : [0-9]*;/  $(1) : $(2);/'

$(BUILD)/fetch_rtl_v%.m: fetch_rtl.m | $(BUILD)
	sed $(call set,VARIANT,$*) $< > $@

$(BUILD)/fetch_rtl_short.m: fetch_rtl.m | $(BUILD)
	sed $(call set,LATENCY,1) $< > $@

$(BUILD)/fetch_rtl_buffer.m: fetch_rtl.m | $(BUILD)
	sed $(call set,FILL_BUFFER,1) $(call set,LATENCY,1) $< > $@

$(BUILD)/fetch_rtl_buffer_v%.m: fetch_rtl.m | $(BUILD)
	sed $(call set,FILL_BUFFER,1) $(call set,LATENCY,1) $(call set,VARIANT,$*) $< > $@

# Cut the RTL model down until rumur's liveness pass ends in time
LIVE = $(call set,PAIRS,1) $(call set,BEATS,2) $(call set,PARK_CHECK,0) $(call set,QUIET,1)

$(BUILD)/fetch_rtl_live.m: fetch_rtl.m | $(BUILD)
	sed $(LIVE) $< > $@

$(BUILD)/fetch_rtl_live_v%.m: fetch_rtl.m | $(BUILD)
	sed $(LIVE) $(call set,VARIANT,$*) $< > $@

# Generate and compile the checker
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "checking $*"
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	@grep -E "states,|No error found" $(BUILD)/$*.log
	touch $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	@echo "checking broken variant $*"
	@if timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; then \
	  echo "variant $* passed, but it must fail"; exit 1; \
	fi
	@grep -m1 -E "failed|error|Error|violated" $(BUILD)/$*.log || { tail -5 $(BUILD)/$*.log; exit 1; }
	touch $@

clean:
	rm -rf $(BUILD)
