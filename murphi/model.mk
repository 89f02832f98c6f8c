# ----------------------------------------------------------------------------
# model.mk  Model checks of the write-back queue protocol
# ----------------------------------------------------------------------------

MURPHI_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD   := $(patsubst ./%,%,$(dir $(MURPHI_DIR))build/murphi)
MURPHI_MODELS  := wbq_msg wbq_pipe

RUMUR          ?= rumur
MURPHI_CC      ?= cc
MURPHI_CFLAGS  := -O2 -mcx16 -pthread
MURPHI_THREADS := 4
MURPHI_LIMIT   := 300

# The pipeline model checks progress as stuttering in its quiet-controller
# mode, and the message model uses a liveness property instead.
MURPHI_DEADLOCK_wbq_msg  := off
MURPHI_DEADLOCK_wbq_pipe := stuttering

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

MURPHI_SOURCES  := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.c)
MURPHI_PROGRAMS := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%)

$(MURPHI_SOURCES): $(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m $(MURPHI_DIR)/model.mk
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install Debian's rumur"; exit 1; }
	@mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(MURPHI_THREADS) \
	  --deadlock-detection $(MURPHI_DEADLOCK_$*) --output $@ $<

$(MURPHI_PROGRAMS): $(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $@ $<

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

.PHONY: model $(MURPHI_MODELS:%=model-%)

model: $(MURPHI_MODELS:%=model-%)

$(MURPHI_MODELS:%=model-%): model-%: $(MURPHI_BUILD)/%
	@log=$<.log; \
	start=$$(date +%s.%N); \
	timeout $(MURPHI_LIMIT) $< > $$log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	explored=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $$log); \
	awk -v name=$* -v start=$$start -v end=$$end -v explored="$$explored" \
	  'BEGIN { printf "%-10s %8.1f s  %s\n", name, end - start, explored }'; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran past $(MURPHI_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	  grep -E 'failed|violated|deadlock|error' $$log | head -n 5; \
	  echo "model: $* failed, trace in $$log"; exit 1; \
	fi
