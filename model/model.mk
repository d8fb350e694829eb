# MURPHI MODELS

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_NAMES := messages pipeline writeback
RUMUR = rumur --threads $(MODEL_THREADS) --deadlock-detection stuck

.PHONY: model model-race
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .result,$(MODEL_NAMES)))

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or any reported error fails the target, and so does
# a log without the verifier's closing line.
$(MODEL_DIR)/%.result: $(MODEL_DIR)/%.checker
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $(abspath $<) > $(MODEL_DIR)/$*.log 2>&1
	@grep -q "No error found" $(MODEL_DIR)/$*.log || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	@grep "states," $(MODEL_DIR)/$*.log | tail -1 > $@
	@echo "$*: `cat $@`"

# RELEASE 1.0 WBB RULE
# The write-back model is checked again with the release 1.0 rule, which
# must fail on the stale row. Exit status 1 with that invariant is the only
# pass, so a clean run, another error, a crash or a time-out fails.
$(MODEL_DIR)/writeback-race.m: model/writeback.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  ECO_RULE: true;/  ECO_RULE: false;/' $< > $@
	@grep -q "^  ECO_RULE: false;" $@ || { echo "ECO_RULE not found in $<"; rm -f $@; exit 1; }

$(MODEL_DIR)/writeback-race.c: $(MODEL_DIR)/writeback-race.m
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --output $@ $<

model-race: $(MODEL_DIR)/writeback-race.checker
	@status=0; timeout $(MODEL_TIMEOUT) $(abspath $<) > $(MODEL_DIR)/writeback-race.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'invariant "row 3 reads no stale row" failed' $(MODEL_DIR)/writeback-race.log; then \
	  tail -40 $(MODEL_DIR)/writeback-race.log; \
	  echo "writeback-race: no stale row reported (exit status $$status)"; \
	  exit 1; \
	fi
	@sed -n '/error trace for/,/End of the error trace/p' $(MODEL_DIR)/writeback-race.log
	@echo "writeback-race: stale row found, `grep "states," $(MODEL_DIR)/writeback-race.log | tail -1`"
