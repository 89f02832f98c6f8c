# ----------------------------------------------------------------------------
# lockstep.mk  Port comparison of release 1.2 and the grade, cycle by cycle
# ----------------------------------------------------------------------------

include tools/lockstep_tools.mk

LOCKSTEP          := $(BUILD)/lockstep
LOCKSTEP_RELEASE  := 73d53fa
LOCKSTEP_DESIGN   := designs/scrb_top_1100.json
LOCKSTEP_SEEDS    ?= 1 2 3 4
LOCKSTEP_BAD_PORT := irq
LOCKSTEP_BAD_RUN  := errlog,pass_done
LOCKSTEP_MODELS   := tests/lockstep/lockstep_cells.sv $(sort $(wildcard macros/*.v))

.PHONY: lockstep lockstep-bad lockstep-release

# ============================================================================
# Release 1.2
# ============================================================================

# A shallow clone lacks the release's commit, and then nothing is compared.
lockstep-release:
	@git cat-file -e $(LOCKSTEP_RELEASE)^{commit} 2>/dev/null || { \
	  echo "MISS  lockstep: commit $(LOCKSTEP_RELEASE) of release 1.2 is not in this clone (shallow?);" \
	       "fetch the whole history with git fetch --unshallow"; exit 2; }
	@rm -rf $(LOCKSTEP)/release && mkdir -p $(LOCKSTEP)/release
	@git archive $(LOCKSTEP_RELEASE) rtl designs/scrb_top.json | tar -x -C $(LOCKSTEP)/release

# ============================================================================
# Sources, programs and runs
# ============================================================================

# $(call lockstep_prepare,DIR,OPTIONS[,DESIGN]): both copies, the wrapper and
# the run list, against the grade's design file unless another is given
lockstep_prepare = rm -rf $(1) && mkdir -p $(1)/logs && \
  python3 tests/lockstep/lockstep_rtl.py --out $(1) \
    --reference-design $(LOCKSTEP)/release/designs/scrb_top.json --reference-root $(LOCKSTEP)/release \
    --grade-design $(or $(3),$(LOCKSTEP_DESIGN)) --models '$(LOCKSTEP_MODELS)' \
    --own-bench tests/lockstep/lockstep_tb.sv --random-start-arg '$(LOCKSTEP_RANDOM_START)' $(2) \
    > $(1)/prepare.log || { cat $(1)/prepare.log; exit 2; }

# $(call lockstep_program,DIR,LIST,TOP,NAME)
lockstep_program = echo "build      $(4)"; \
  $(call lockstep_build,$(1)/$(2),$(3),$(1)/$(4),$(1)/$(4).log) \
    || { tail -20 $(1)/$(4).log; echo "MISS  lockstep: $(4) did not build, see $(1)/$(4).log"; exit 2; }

# $(call lockstep_runs,DIR): every run of the list, at most THREADS at once
lockstep_runs = while read -r bench name plusargs; do \
    echo "$(1)/$$bench/sim $(1)/logs/$$name.log $$plusargs"; \
  done < $(1)/runs.txt | xargs -P $(THREADS) -L 1 sh -c '$(LOCKSTEP_SIM_RUN)' run

# ============================================================================
# Targets
# ============================================================================

# The same comparison with the grade's port one cycle late, on one run. It
# must end on a lockstep mismatch of that port, so the comparison below
# runs only after this has failed as it must.
lockstep-bad: lockstep-release
	@start=$$(date +%s); \
	$(call lockstep_prepare,$(LOCKSTEP)/bad,--delay $(LOCKSTEP_BAD_PORT) --only-run $(LOCKSTEP_BAD_RUN)); \
	$(call lockstep_program,$(LOCKSTEP)/bad,bench.f,scrb_tb,bench); \
	echo "run        $(LOCKSTEP_BAD_RUN) with $(LOCKSTEP_BAD_PORT) one cycle late (must fail)"; \
	$(call lockstep_runs,$(LOCKSTEP)/bad); \
	python3 tests/lockstep/lockstep_verdict.py --bad-log $(LOCKSTEP)/bad/logs/$(LOCKSTEP_BAD_RUN).log \
	  --bad-port $(LOCKSTEP_BAD_PORT) --seconds $$(( $$(date +%s) - start ))

lockstep: lockstep-bad
	@start=$$(date +%s); \
	$(call lockstep_prepare,$(LOCKSTEP)/compare,--seeds '$(LOCKSTEP_SEEDS)'); \
	$(call lockstep_program,$(LOCKSTEP)/compare,bench.f,scrb_tb,bench); \
	$(call lockstep_program,$(LOCKSTEP)/compare,own.f,lockstep_tb,own); \
	echo "run        $$(wc -l < $(LOCKSTEP)/compare/runs.txt) runs, $(THREADS) at once"; \
	$(call lockstep_runs,$(LOCKSTEP)/compare); \
	python3 tests/lockstep/lockstep_verdict.py --runs $(LOCKSTEP)/compare/runs.txt \
	  --logs $(LOCKSTEP)/compare/logs --bad-log $(LOCKSTEP)/bad/logs/$(LOCKSTEP_BAD_RUN).log \
	  --bad-port $(LOCKSTEP_BAD_PORT) --seconds $$(( $$(date +%s) - start )) | tee $(LOCKSTEP)/verdict.txt; \
	exit $${PIPESTATUS[0]}

include tests/lockstep/eco.mk
