# ----------------------------------------------------------------------------
# ready.mk  Readies in reset, around the revision 3 testbench
# ----------------------------------------------------------------------------

# scrb_ready_tb holds the revision 3 testbench as a child and reads the
# partition pins and the AXI slave's clock and synchronized reset from
# outside it, because the testbench itself must stay at the ports of
# scrb_top. A run passes only when the testbench ends in BENCH PASS and the
# wrapper in READY PASS. The simulator's exit code does not tell a failed
# run, so the log decides. The file lists are those of eco/bench.mk.
READY             = $(ECO)/ready
READY_FILES       = $(REV3_RTL) $(MACRO_MODELS) $(KIT_MODELS) $(REV3_BENCH_FILES) tests/ready/scrb_ready_tb.sv
READY_RUNS       := flags_clear stats_clear stats_total pat_hold resets resets_bus reset_timing pass_resets mixed
READY_ARGS_mixed := +seed=1
READY_MODES      := 1 2 3 4 5

# Run and first ERROR line of each bad mode. Mode 5 needs bus resets right
# after a cycle with a bus ready high, and reset_timing places one in a read
# and one in a write.
ready_test     = $(if $(filter 5,$(1)),reset_timing,flags_clear)
READY_BAD_RUNS = $(sort $(foreach mode,$(READY_MODES),$(call ready_test,$(mode))))
ready_error_1  = sc[0-9] walk_ready 0 in cycle [0-9]+ of a partition reset, expected 1
ready_error_2  = sc[0-9] evt_ready 0 in cycle [0-9]+ of a partition reset, expected 1
ready_error_3  = sc0 RD_FLAGS write not at the partition pins in cycle [0-9]+
ready_error_4  = sc3 partition reset not started in cycle [0-9]+
ready_error_5  = s_axi_(aw|w|ar)ready 0 in axi_clk cycle [0-9]+ of a bus reset, expected 1

# $(call ready_verdicts,LOG): the last BENCH and READY verdict lines
ready_verdicts = bench=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -1); \
  ready=$$(grep -E '^READY (PASS|FAIL)$$' $(1) | tail -1)

.PHONY: ready-check ready-check-bad

ready-check: $(ECO_SRC)/applied
	@$(call file_list,$(READY_FILES),$(READY)/files.f)
	@$(foreach test,$(READY_RUNS), \
	  log=$(READY)/$(test).log; \
	  $(call check_sim,$(READY)/files.f,scrb_ready_tb,$$log,+test=$(test) $(READY_ARGS_$(test))); \
	  $(call ready_verdicts,$$log); \
	  if [ "$$bench" != "BENCH PASS" ] || [ "$$ready" != "READY PASS" ]; then \
	    echo "ready-check: $(test) ended with '$${bench:-no verdict}' and '$${ready:-no verdict}', see $$log"; \
	    grep -m1 '^ERROR' $$log; exit 1; fi; \
	  echo "ready-check: $(test) passes: $$(grep -m1 '^partition resets' $$log); $$(grep -m1 '^bus resets' $$log)";)

ready-check-bad: $(ECO_SRC)/applied
	@$(call file_list,$(READY_FILES),$(READY)/bad/files.f)
	@$(foreach test,$(READY_BAD_RUNS), \
	  log=$(READY)/bad/$(test).log; \
	  $(call check_sim,$(READY)/bad/files.f,scrb_ready_tb,$$log,+test=$(test)); \
	  $(call ready_verdicts,$$log); \
	  if [ "$$bench" != "BENCH PASS" ] || [ "$$ready" != "READY PASS" ]; then \
	    echo "ready-check-bad: $(test) without a bad mode ended with '$${bench:-no verdict}' and" \
	         "'$${ready:-no verdict}', see $$log"; exit 1; fi; \
	  echo "ready-check-bad: $(test) without a bad mode passes";)
	@$(foreach mode,$(READY_MODES), \
	  log=$(READY)/bad/mode_$(mode).log; \
	  $(call check_sim,$(READY)/bad/files.f,scrb_ready_tb,$$log,+test=$(call ready_test,$(mode)) +ready_bad=$(mode)); \
	  $(call ready_verdicts,$$log); \
	  first=$$(grep -m1 '^ERROR' $$log); \
	  if [ "$$ready" != "READY FAIL" ]; then \
	    echo "ready-check-bad: mode $(mode) ended with '$${ready:-no verdict}', see $$log"; exit 1; fi; \
	  if ! echo "$$first" | grep -Eq '^ERROR [0-9.]+ ns: $(ready_error_$(mode))'; then \
	    echo "ready-check-bad: mode $(mode) failed on another check, see $$log: $$first"; exit 1; fi; \
	  echo "ready-check-bad: mode $(mode) fails as it must: $$(echo "$$first" | cut -c1-100)";)
