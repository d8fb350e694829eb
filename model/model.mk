# MURPHI MODELS

# The prefix is MURPHI_ because the timing model checks, read later, set a
# MODEL_DIR of their own.
MURPHI_DIR := build/model
MURPHI_THREADS := 4
MURPHI_TIMEOUT := 300
MURPHI_NAMES := messages pipeline writeback
RUMUR = rumur --threads $(MURPHI_THREADS) --deadlock-detection stuck

.PHONY: model
model: $(addprefix $(MURPHI_DIR)/,$(addsuffix .result,$(MURPHI_NAMES)))

$(MURPHI_DIR)/%.c: model/%.m
	@mkdir -p $(MURPHI_DIR)
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --output $@ $<

$(MURPHI_DIR)/%.checker: $(MURPHI_DIR)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or any reported error fails the target, and so does
# a log without the verifier's closing line.
$(MURPHI_DIR)/%.result: $(MURPHI_DIR)/%.checker
	@rm -f $@
	timeout $(MURPHI_TIMEOUT) $(abspath $<) > $(MURPHI_DIR)/$*.log 2>&1
	@grep -q "No error found" $(MURPHI_DIR)/$*.log || { tail -40 $(MURPHI_DIR)/$*.log; exit 1; }
	@grep "states," $(MURPHI_DIR)/$*.log | tail -1 > $@
	@echo "$*: `cat $@`"

# WRONG WBB HOLD RULES
# The write-back model is checked again with each wrong hold of wbb_ready,
# and every such run must fail on the stale row: release 1.0 with no hold
# (model-race), a hold from the skid register alone (model-race-skid), and a
# hold from the stage and the skid register without the handshake at the
# pins (model-race-late). Exit status 1 with that invariant is the only
# pass, so a clean run, another error, a crash or a time-out fails.
RACE_NAMES := race race-skid race-late
RACE_HOLD_race := HOLD_NONE
RACE_HOLD_race-skid := HOLD_SKID
RACE_HOLD_race-late := HOLD_LATE
RACE_MODELS := $(addprefix $(MURPHI_DIR)/writeback-,$(RACE_NAMES))

.PHONY: model-races $(addprefix model-,$(RACE_NAMES))
model-races: $(addprefix model-,$(RACE_NAMES))

$(addsuffix .m,$(RACE_MODELS)): $(MURPHI_DIR)/writeback-%.m: model/writeback.m
	@mkdir -p $(MURPHI_DIR)
	sed 's/^  HOLD_RULE: HOLD_NEW;/  HOLD_RULE: $(RACE_HOLD_$*);/' $< > $@
	@grep -q "^  HOLD_RULE: $(RACE_HOLD_$*);" $@ || { echo "HOLD_RULE not found in $<"; rm -f $@; exit 1; }

$(addsuffix .c,$(RACE_MODELS)): %.c: %.m
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --output $@ $<

$(addprefix model-,$(RACE_NAMES)): model-%: $(MURPHI_DIR)/writeback-%.checker
	@status=0; timeout $(MURPHI_TIMEOUT) $(abspath $<) > $(MURPHI_DIR)/writeback-$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'invariant "row 3 reads no stale row" failed' $(MURPHI_DIR)/writeback-$*.log; then \
	  tail -40 $(MURPHI_DIR)/writeback-$*.log; \
	  echo "writeback-$*: no stale row reported (exit status $$status)"; \
	  exit 1; \
	fi
	@sed -n '/error trace for/,/End of the error trace/p' $(MURPHI_DIR)/writeback-$*.log
	@echo "writeback-$*: stale row found, `grep "states," $(MURPHI_DIR)/writeback-$*.log | tail -1`"
