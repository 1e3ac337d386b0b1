# ============================================================================
# Makefile   Murphi models of the fill and credit protocols
# ============================================================================

BUILD   ?= ../build/murphi
THREADS ?= 4
LIMIT   ?= 300
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -std=c11 -O2 -mcx16

# ----------------------------------------------------------------------------
# Runs: name, model, option edits
# ----------------------------------------------------------------------------

PUSH_ONLY := s/PUSH:      false/PUSH:      true/;s/PULL:      true/PULL:      false/
PULL_ONLY := s/PUSH:      true/PUSH:      false/;s/PULL:      false/PULL:      true/
BANK      := s/BANK_PATH: false/BANK_PATH: true/
RTF       := s/BANK_PATH: true/BANK_PATH: false/
AS_WRITTEN := s/CORE_CLEARS_POINTERS: false/CORE_CLEARS_POINTERS: true/
SHORT     := s/MIN_WIDTH: true/MIN_WIDTH: false/

CHECKS   := messages_push messages_pull pipeline_rtf pipeline_bank
FINDINGS := finding_pointers_push finding_pointers_pull \
            finding_short_reset_push finding_short_reset_pull

messages_push_SRC := messages.m
messages_push_SED := $(PUSH_ONLY)
messages_pull_SRC := messages.m
messages_pull_SED := $(PULL_ONLY)
pipeline_rtf_SRC  := pipeline.m
pipeline_rtf_SED  := $(RTF)
pipeline_bank_SRC := pipeline.m
pipeline_bank_SED := $(BANK)

finding_pointers_push_SRC    := messages.m
finding_pointers_push_SED    := $(PUSH_ONLY);$(AS_WRITTEN)
finding_pointers_push_EXPECT := push credits never exceed the fill buffer's free space
finding_pointers_pull_SRC    := messages.m
finding_pointers_pull_SED    := $(PULL_ONLY);$(AS_WRITTEN)
finding_pointers_pull_EXPECT := pull reply FIFO read after a one-sided pointer reset
finding_short_reset_push_SRC    := messages.m
finding_short_reset_push_SED    := $(PUSH_ONLY);$(SHORT)
finding_short_reset_push_EXPECT := push beat accepted by an ingress queue in reset
finding_short_reset_pull_SRC    := messages.m
finding_short_reset_pull_SED    := $(PULL_ONLY);$(SHORT)
finding_short_reset_pull_EXPECT := consumer credit counter overflow

.PHONY: model findings clean $(CHECKS) $(FINDINGS)

model: $(CHECKS)

findings: $(FINDINGS)

# ----------------------------------------------------------------------------
# Build and run one verifier
# ----------------------------------------------------------------------------

define build
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/$@.m $(BUILD)/$@.c $(BUILD)/$@ $(BUILD)/$@.log
	sed '$($@_SED)' $($@_SRC) > $(BUILD)/$@.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off -o $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@start=$$(date +%s); \
	 timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; rc=$$?; \
	 echo $$(( $$(date +%s) - start )) > $(BUILD)/$@.time; \
	 if [ $$rc -eq 124 ]; then echo "$@: FAIL, over $(LIMIT) s"; exit 1; fi
endef

$(CHECKS):
	$(build)
	@if grep -q "No error found" $(BUILD)/$@.log; then \
	   echo "$@: pass, $$(grep 'states,' $(BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*//'), wall $$(cat $(BUILD)/$@.time) s"; \
	 else \
	   echo "$@: FAIL"; grep -m1 -A1 "failed\|error" $(BUILD)/$@.log; exit 1; \
	 fi

# A finding run passes when the model still reports its counterexample.
$(FINDINGS):
	$(build)
	@if grep -q "$($@_EXPECT)" $(BUILD)/$@.log; then \
	   echo "$@: counterexample reproduced ($($@_EXPECT)), $$(grep 'states,' $(BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	 else \
	   echo "$@: FAIL, counterexample not found"; exit 1; \
	 fi

clean:
	rm -rf $(BUILD)
