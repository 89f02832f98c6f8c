# ----------------------------------------------------------------------------
# stats.mk  Patched statistics counters proved from a free state
# ----------------------------------------------------------------------------

STATS          := $(ECO)/stats
STATS_TIMEOUT  ?= 300
STATS_MEMORY   ?= 4000000
STATS_SHARED   := $(ECO_SRC)/rtl/common/scrb_clock_gate.sv tests/lockstep/lockstep_cells.sv \
                  tests/stats/stats_sat.sv

# Bad copies of the patched unit: a clear that drops the increment of its
# cycle, and a clock gate that a clear alone does not open
STATS_BAD_EDIT_keep := s/count <= {30'd0, WIDE\[i\] ? pending\[i\]\[1\] : 1'b0, pending\[i\]\[0\]};/count <= 32'd0;/
STATS_BAD_EDIT_gate := s/(rst || clear\[i\] || pending\[i\] != 2'd0)/(rst || pending[i] != 2'd0)/

# ============================================================================
# Recipes
# ============================================================================

# $(call stats_prepare,DIR,UNIT): the unit's file, the shared files and the job
stats_prepare = { rm -rf $(1) && mkdir -p $(1)/src && \
  cp $(2) $(STATS_SHARED) $(1)/src/ && cp tests/stats/stats_sat.sby $(1)/; } \
  || { echo "MISS  stats: sources could not be prepared in $(1)"; status=1; }

# $(call stats_bad_copy,DIR,EDIT): the patched unit with one bad edit
stats_bad_copy = rm -rf $(1) && mkdir -p $(1) && cp $(ECO_SRC)/rtl/subch/scrb_stats.sv $(1)/ && \
  sed -i "$(STATS_BAD_EDIT_$(2))" $(1)/scrb_stats.sv && \
  if cmp -s $(1)/scrb_stats.sv $(ECO_SRC)/rtl/subch/scrb_stats.sv; then \
    echo "MISS  stats bad $(2): the edit found nothing to change"; status=1; fi

# $(call stats_run,DIR,TASK,EXPECT,NAME): one task and its verdict line,
# setting status=1 on a miss. EXPECT is pass or fail. A bad copy counts as
# failed only on a failed assertion of the base case, which has a trace.
stats_run = \
  log=$(1)/$(2).log; start=$$(date +%s); \
  ( cd $(1) && ulimit -v $(STATS_MEMORY) && \
    timeout $(STATS_TIMEOUT) sby -f -j 1 stats_sat.sby $(2) ) > $$log 2>&1; code=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  failed=$$(grep -m1 -o 'failed assertion .* step [0-9]*' $$log \
    | sed -E 's/.* at ([^:]*):([0-9]+)[^ ]* step ([0-9]+)/\1:\2 in step \3/'); \
  reached=$$(grep -c 'Reached cover statement' $$log); \
  if [ "$(3)" = fail ]; then \
    if [ $$code -eq 2 ] && [ -n "$$failed" ] && grep -q 'basecase: .*Assert failed' $$log; then \
      echo "ok    stats $(4): fails as it must, $$failed, $$seconds s"; \
    elif [ $$code -eq 0 ]; then \
      echo "MISS  stats $(4): the bad copy was proved"; status=1; \
    else \
      echo "MISS  stats $(4): no failed assertion in the base case (exit $$code) after $$seconds s, see $$log"; \
      status=1; \
    fi; \
  elif [ "$(2)" = cover ]; then \
    if [ $$code -eq 0 ] && grep -q 'DONE (PASS' $$log && [ $$reached -gt 0 ]; then \
      echo "ok    stats $(4): $$reached of $$reached cases reached, $$seconds s"; \
    else \
      echo "MISS  stats $(4): $$(grep -c 'Unreached cover statement' $$log) cases not reached" \
           "(exit $$code$${failed:+, $$failed}) after $$seconds s, see $$log"; \
      status=1; \
    fi; \
  elif [ $$code -eq 0 ] && grep -q 'successful proof by k-induction' $$log; then \
    echo "ok    stats $(4): proved by induction at depth $$(sed -n 's/^depth *//p' $(1)/stats_sat.sby), $$seconds s"; \
  else \
    echo "MISS  stats $(4): no proof (exit $$code$${failed:+, $$failed}) after $$seconds s, see $$log"; \
    status=1; \
  fi

# ============================================================================
# Targets
# ============================================================================

.PHONY: stats-unit stats-unit-bad

stats-unit: $(ECO_SRC)/applied
	@status=0; \
	$(call stats_prepare,$(STATS)/unit,$(ECO_SRC)/rtl/subch/scrb_stats.sv); \
	$(call stats_run,$(STATS)/unit,prove,pass,prove); \
	$(call stats_run,$(STATS)/unit,cover,pass,cover); \
	exit $$status

stats-unit-bad: $(ECO_SRC)/applied
	@status=0; \
	$(foreach edit,keep gate, \
	  $(call stats_bad_copy,$(STATS)/bad/rtl_$(edit),$(edit)); \
	  $(call stats_prepare,$(STATS)/bad/$(edit),$(STATS)/bad/rtl_$(edit)/scrb_stats.sv); \
	  $(call stats_run,$(STATS)/bad/$(edit),prove,fail,prove bad $(edit));) \
	exit $$status
