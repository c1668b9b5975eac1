# =============================================================================
# model.mk : protocol model checks
# =============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 8
MODEL_LIMIT   := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
MODEL_LIBS    := -lpthread

MODELS := rae_message rae_pipeline

# The message model has no idle loop, so a state with no rule left is a deadlock.
# The pipeline model clocks every cycle, so progress is its liveness property.
model_deadlock = $(if $(filter rae_message%,$(1)),stuck,off)

# -----------------------------------------------------------------------------
# Rule switched off, and the check that must catch it
# -----------------------------------------------------------------------------
MODEL_VARIANTS := \
  rae_message-READ_WAITS_FOR_WRITES \
  rae_message-INVALIDATION_DROPS_FILL \
  rae_pipeline-ISSUE_RULES \
  rae_pipeline-REPLAY_STAGE \
  rae_pipeline-BYPASS_BY_ROW

MODEL_EXPECT_rae_message-READ_WAITS_FOR_WRITES   := value differs from the sequential reference
MODEL_EXPECT_rae_message-INVALIDATION_DROPS_FILL := no stale line forwarded after its invalidation
MODEL_EXPECT_rae_pipeline-ISSUE_RULES            := data banks read and written in one cycle
MODEL_EXPECT_rae_pipeline-REPLAY_STAGE           := replay SRAM read and written in one cycle
MODEL_EXPECT_rae_pipeline-BYPASS_BY_ROW          := duplicate found a row that execute order had overwritten

# One thread keeps the search in breadth-first order, so each variant reports its shortest trace.
$(MODEL_VARIANTS:%=$(MODEL_BUILD)/%.c): MODEL_THREADS := 1

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: model model-clean

model: $(MODELS:%=$(MODEL_BUILD)/%.pass) $(MODEL_VARIANTS:%=$(MODEL_BUILD)/%.caught)

model-clean:
	rm -rf $(MODEL_BUILD)

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	cp $< $@

define model_variant
$(MODEL_BUILD)/$(1)-$(2).m: $(MODEL_SOURCE)/$(1).m
	@mkdir -p $$(@D)
	sed 's/^\(  $(2) *: *\)true;/\1false;/' $$< > $$@
	grep -q '^  $(2) *: *false;' $$@
endef

$(foreach v,$(MODEL_VARIANTS),$(eval $(call model_variant,$(firstword $(subst -, ,$(v))),$(lastword $(subst -, ,$(v))))))

# -----------------------------------------------------------------------------
# Verifiers
# -----------------------------------------------------------------------------
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --colour off \
	  --deadlock-detection $(call model_deadlock,$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LIBS)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -v '^	 thread ' $(MODEL_BUILD)/$*.log | tail -n 25; \
	  if [ $$status -eq 124 ]; then echo "$*: time-out after $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$*: error found (exit $$status)"; exit 1; fi
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep 'states, .* rules fired in' $(MODEL_BUILD)/$*.log > $@

# A variant passes only when its verifier stops on the expected check before the time limit.
$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$*: time-out after $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$status -eq 0 ]; then echo "$*: rule switched off but no error found"; exit 1; fi
	grep -F -q '$(MODEL_EXPECT_$*)' $(MODEL_BUILD)/$*.log
	grep -F '$(MODEL_EXPECT_$*)' $(MODEL_BUILD)/$*.log > $@

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
