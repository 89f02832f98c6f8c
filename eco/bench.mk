# ----------------------------------------------------------------------------
# bench.mk  Bad inputs of the release 2.2 testbench change
# ----------------------------------------------------------------------------

# Each mode of +rev3_bad makes the testbench or its model expect something
# that revision 3 rules out. A mode passes only when its run ends in
# BENCH FAIL and its first ERROR line is the check that the mode aims at.
# The same runs without a mode must end in BENCH PASS first. The simulator's
# exit code does not tell a failed run, so the log decides.
REV3_BAD         := $(ECO)/bad_rev3
REV3_BENCH_FILES  = $(patsubst %,$(ECO_SRC)/%,model/scrb_ref_pkg.sv tb/scrb_tb_pkg.sv tb/scrb_tb.sv tb/scrb_tb_axi.sv tb/scrb_tb_mc.sv)
REV3_RTL          = $(filter %_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*/*.sv)) \
                    $(filter-out %_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*/*.sv))
REV3_MODES       := 1 2 3 4 5 6 7 8 9 10 11

# Run and first ERROR line of each mode
rev3_test     = $(if $(filter 1 5 6,$(1)),stats_clear,$(if $(filter 11,$(1)),flags_clear,pat_hold))
rev3_error_1  = sc[0-9] [A-Z_]+ +(copy )?read in cycle [0-9]+: 0x[0-9a-f]+, model
rev3_error_2  = sc[0-9] pat_valid 0 in cycle [0-9]+, model 1
rev3_error_3  = sc[0-9] STATUS 0x[0-9a-f]+ read in cycle [0-9]+, pat_valid 1
rev3_error_4  = ID \(0x0000\) reads 0x5c2b0003, expected 0x5c2b0002
rev3_error_5  = sc[0-9] [A-Z_]+ +(copy )?read in cycle [0-9]+: 0x[0-9a-f]+, model
rev3_error_6  = sc[0-9] [A-Z_]+ +(copy )?read in cycle [0-9]+: 0x[0-9a-f]+, model
rev3_error_7  = sc[0-9] pat_valid 1 in cycle [0-9]+, model 0 \(hold 0\)
rev3_error_8  = sc[0-9] pat_valid 1 in cycle [0-9]+, model 0 \(hold 0\)
rev3_error_9  = CTRL in the first cycle after a core reset
rev3_error_10 = sc[0-9] pat_valid 1 in cycle [0-9]+, model 0 \(hold 1\)
rev3_error_11 = sc[0-9] RD_FLAGS\[[0-9]+\] set, cleared in the cycle of its increment \(0x[0-9a-f]+\) reads 0x[0-9a-f]+, expected 0x00000000

.PHONY: rev3-bad
rev3-bad: $(ECO_SRC)/applied
	@mkdir -p $(REV3_BAD)
	@$(call file_list,$(REV3_RTL) $(MACRO_MODELS) $(KIT_MODELS) $(REV3_BENCH_FILES),$(REV3_BAD)/files.f)
	@$(foreach test,stats_clear stats_total pat_hold flags_clear, \
	  log=$(REV3_BAD)/$(test).log; \
	  $(call check_sim,$(REV3_BAD)/files.f,scrb_tb,$$log,+test=$(test)); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  if [ "$$verdict" != "BENCH PASS" ]; then \
	    echo "rev3-bad: $(test) without a bad mode ended with '$${verdict:-no verdict}', see $$log"; exit 1; fi; \
	  echo "rev3-bad: $(test) without a bad mode passes: $$(grep -m1 '^run $(test):' $$log)";)
	@$(foreach mode,$(REV3_MODES), \
	  log=$(REV3_BAD)/mode_$(mode).log; \
	  $(call check_sim,$(REV3_BAD)/files.f,scrb_tb,$$log,+test=$(call rev3_test,$(mode)) +rev3_bad=$(mode)); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1); \
	  first=$$(grep -m1 '^ERROR' $$log); \
	  if [ "$$verdict" != "BENCH FAIL" ]; then \
	    echo "rev3-bad: mode $(mode) ended with '$${verdict:-no verdict}', see $$log"; exit 1; fi; \
	  if ! echo "$$first" | grep -Eq '^ERROR [0-9.]+ ns: $(rev3_error_$(mode))'; then \
	    echo "rev3-bad: mode $(mode) failed on another check, see $$log: $$first"; exit 1; fi; \
	  echo "rev3-bad: mode $(mode) fails as it must: $$(echo "$$first" | cut -c1-100)";)
