# ============================================================================
# Makefile : build and run the reference cache protocol models
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SOURCE  := $(ROOT)/model/murphi
BUILD   := $(ROOT)/build/murphi

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 2
TIMEOUT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --colour off
CFLAGS      := -std=c11 -O2 -mcx16

# ----------------------------------------------------------------------------
# Variants: name, source model, constant settings
# ----------------------------------------------------------------------------

PASS_RUNS   := msg pipe_base pipe_eco pipe_eco_beats pipe_metal pipe_metal_beats
BROKEN_RUNS := broken_msg_capture broken_msg_no_wait broken_pipe_victim \
               broken_pipe_capture_eco broken_pipe_unqualified \
               broken_pipe_no_issue broken_pipe_metal_grant

msg_model                         := cache_msg
msg_set                           :=
pipe_base_model                   := cache_pipe
pipe_base_set                     := REVISION=0
pipe_eco_model                    := cache_pipe
pipe_eco_set                      := REVISION=1

# Three beats a line let a lost conflict leave two beats queued with a
# third in capture, where the ECO's axi_rready falls. With repeated
# lookups as well the run took 236 to 283 s, too near the limit, so this
# run leaves them to the one above.
pipe_eco_beats_model              := cache_pipe
pipe_eco_beats_set                := REVISION=1 BEATS=3 REPEAT=0

# The metal-only revision, with fill_first free in every cycle, in the same
# two settings as the ECO revision
pipe_metal_model                  := cache_pipe
pipe_metal_set                    := REVISION=2
pipe_metal_beats_model            := cache_pipe
pipe_metal_beats_set              := REVISION=2 BEATS=3 REPEAT=0

broken_msg_capture_model          := cache_msg
broken_msg_capture_set            := BROKEN=1
broken_msg_capture_expect         := window reads a line before its last beat is written
broken_msg_no_wait_model          := cache_msg
broken_msg_no_wait_set            := BROKEN=2
broken_msg_no_wait_expect         := pin count matches strips
broken_pipe_victim_model          := cache_pipe
broken_pipe_victim_set            := REVISION=0 BROKEN=2
broken_pipe_victim_expect         := victim is pinned
broken_pipe_capture_eco_model     := cache_pipe
broken_pipe_capture_eco_set       := REVISION=1 BROKEN=1
broken_pipe_capture_eco_expect    := read returns data that is not yet written
broken_pipe_unqualified_model     := cache_pipe
broken_pipe_unqualified_set       := REVISION=1 BROKEN=3
broken_pipe_unqualified_expect    := fill refused with no read granted
broken_pipe_no_issue_model        := cache_pipe
broken_pipe_no_issue_set          := REVISION=0 BROKEN=4
broken_pipe_no_issue_expect       := "every strip gets its lines" violated
broken_pipe_metal_grant_model     := cache_pipe
broken_pipe_metal_grant_set       := REVISION=2 BROKEN=5
broken_pipe_metal_grant_expect    := fill refused with no read granted

.PHONY: all check check-broken clean $(PASS_RUNS) $(BROKEN_RUNS)

# keep the generated model and C for reading traces
.SECONDARY:

all: check check-broken

check: $(PASS_RUNS)

# ----------------------------------------------------------------------------
# Model source for a run, with its constants rewritten
# ----------------------------------------------------------------------------

# A constant that is not found stops the build, so that a renamed constant
# never leaves a variant silently unchanged.
$(BUILD)/%.m: $(SOURCE)/Makefile $(SOURCE)/cache_msg.m $(SOURCE)/cache_pipe.m
	@mkdir -p $(BUILD)
	@cp $(SOURCE)/$($*_model).m $@.tmp
	@for setting in $($*_set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name *: [0-9]*;" $@.tmp || { echo "constant $$name not found in $($*_model).m"; exit 1; }; \
	  sed -i "s/^\(  $$name *: \)[0-9]*;/\1$$value;/" $@.tmp; \
	done
	@mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs that must pass
# ----------------------------------------------------------------------------

$(PASS_RUNS): %: $(BUILD)/%.bin
	@echo "model $*: running, limit $(TIMEOUT) s"
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "model $*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E "states, .* rules fired" $(BUILD)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time-out"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -A2 "error trace for" $(BUILD)/$*.log; \
	  grep -E '^\s*cover .* not hit' $(BUILD)/$*.log; \
	  echo "model $*: FAIL, see $(BUILD)/$*.log"; exit 1; fi; \
	grep -E '^\s*cover ' $(BUILD)/$*.log | sed 's/^\s*/model $*: /'; \
	echo "model $*: PASS"

# ----------------------------------------------------------------------------
# Broken variants, each of which must fail
# ----------------------------------------------------------------------------

# Running one of these alone fails, as it should.
$(BROKEN_RUNS): %: $(BUILD)/%.bin
	@timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -A2 "error trace for" $(BUILD)/$*.log; \
	exit $$(( status == 0 ? 0 : 1 ))

# Passes only when every broken variant fails on its own assertion. A
# time-out, a crash or another assertion counts as a failure of this check.
check-broken: $(addprefix $(BUILD)/,$(addsuffix .bin,$(BROKEN_RUNS)))
	@failed=0; \
	$(foreach run,$(BROKEN_RUNS), \
	  timeout $(TIMEOUT) $(BUILD)/$(run).bin > $(BUILD)/$(run).log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -qF '$($(run)_expect)' $(BUILD)/$(run).log; then \
	    echo "model $(run): fails as expected ($($(run)_expect))"; \
	  else \
	    echo "model $(run): FAIL, exit $$status without the expected failure"; failed=1; \
	  fi;) \
	exit $$failed

clean:
	rm -rf $(BUILD)
