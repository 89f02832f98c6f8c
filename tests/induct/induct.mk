# ----------------------------------------------------------------------------
# induct.mk  Counter units against release 1.2's, proved by induction
# ----------------------------------------------------------------------------

SHELL           := /bin/bash
BUILD           ?= build
INDUCT          := $(BUILD)/induct
INDUCT_RELEASE  := 73d53fa
INDUCT_TIMEOUT  ?= 1800
INDUCT_MEMORY   ?= 6000000

# ============================================================================
# Sources of each proof
# ============================================================================

# Units taken from both releases, with their module names prefixed
INDUCT_UNITS_cnt_flop   := scrb_mgmt scrb_cnt_flop scrb_csr_slave scrb_evt_fifo scrb_stats
INDUCT_UNITS_cnt_sram   := scrb_cnt_sram
INDUCT_UNITS_cnt_track  := scrb_cnt_sram
INDUCT_UNITS_gate       :=

# Files that both copies share
INDUCT_SHARED_cnt_flop  := rtl/common/scrb_clock_gate.sv tests/lockstep/lockstep_cells.sv \
                           tests/induct/induct_sram_stub.sv tests/induct/induct_cnt_flop.sv
INDUCT_SHARED_cnt_sram  := rtl/common/scrb_clock_gate.sv rtl/common/scrb_sram_64x21.sv \
                           rtl/common/scrb_sram_256x32.sv tests/lockstep/lockstep_cells.sv \
                           tests/induct/induct_sram.sv tests/induct/induct_cnt_sram.sv
INDUCT_SHARED_cnt_track := rtl/common/scrb_clock_gate.sv rtl/common/scrb_sram_64x21.sv \
                           rtl/common/scrb_sram_256x32.sv tests/lockstep/lockstep_cells.sv \
                           tests/induct/induct_track.sv tests/induct/induct_cnt_track.sv
INDUCT_SHARED_gate      := rtl/common/scrb_clock_gate.sv rtl/common/scrb_sram_64x21.sv \
                           rtl/common/scrb_sram_256x32.sv rtl/common/scrb_sram_64x256.sv \
                           tests/lockstep/lockstep_cells.sv tests/induct/induct_track.sv \
                           tests/induct/induct_gate.sv

# Bad copies, made by the same edits as those of the equivalence target
INDUCT_BAD_FILE_cnt_flop  := scrb_cnt_flop.sv
INDUCT_BAD_EDIT_cnt_flop  := s/next_threshold - 8'd1;/next_threshold - 8'd2;/
INDUCT_BAD_FILE_cnt_sram  := scrb_cnt_sram.sv
INDUCT_BAD_EDIT_cnt_sram  := s/fetch_index == calc_index;/fetch_index == (calc_index ^ 1'b1);/
INDUCT_BAD_FILE_cnt_track := $(INDUCT_BAD_FILE_cnt_sram)
INDUCT_BAD_EDIT_cnt_track := $(INDUCT_BAD_EDIT_cnt_sram)

# The SRAM's clock gate enabled by the write alone, in the counter and in the
# gate proof's miter
INDUCT_BAD_FILE_ram_gate  := scrb_cnt_sram.sv
INDUCT_BAD_EDIT_ram_gate  := s/\.enable      (ram_enable),/.enable      (ram_write),/
INDUCT_BAD_FILE_gate      := induct_gate.sv
INDUCT_BAD_EDIT_gate      := s/\.enable      (enable),/.enable      (write),/

induct_empty :=
induct_space := $(induct_empty) $(induct_empty)
induct_names  = $(subst $(induct_space),|,$(INDUCT_UNITS_$(1)))

# ============================================================================
# Recipes
# ============================================================================

# $(call induct_prepare,DIR,PROOF,GRADE_RTL): both copies and the shared files
induct_prepare = ( set -o pipefail; rm -rf $(1) && mkdir -p $(1)/src || exit 2; \
  for unit in $(INDUCT_UNITS_$(2)); do \
    git show $(INDUCT_RELEASE):rtl/subch/$$unit.sv \
      | sed -E 's/\b($(call induct_names,$(2)))\b/reference_\1/g' > $(1)/src/reference_$$unit.sv || exit 2; \
    sed -E 's/\b($(call induct_names,$(2)))\b/grade_\1/g' $(3)/$$unit.sv > $(1)/src/grade_$$unit.sv || exit 2; \
  done; \
  cp $(INDUCT_SHARED_$(2)) $(1)/src/ && cp tests/induct/induct_$(2).sby $(1)/ ) \
  || { echo "MISS  induct $(2): sources could not be prepared in $(1)"; status=1; }

# $(call induct_bad_copy,DIR,PROOF): the grade's RTL with the proof's bad edit
induct_bad_copy = rm -rf $(1) && mkdir -p $(1) && cp rtl/subch/*.sv $(1)/ && \
  sed -i "$(INDUCT_BAD_EDIT_$(2))" $(1)/$(INDUCT_BAD_FILE_$(2)) && \
  if cmp -s $(1)/$(INDUCT_BAD_FILE_$(2)) rtl/subch/$(INDUCT_BAD_FILE_$(2)); then \
    echo "MISS  induct $(2): the bad copy's edit found nothing to change"; status=1; fi

# $(call induct_bad_miter,DIR,EDIT): the proof's miter in DIR/src with a bad edit
induct_bad_miter = sed -i "$(INDUCT_BAD_EDIT_$(2))" $(1)/src/$(INDUCT_BAD_FILE_$(2)) && \
  if cmp -s $(1)/src/$(INDUCT_BAD_FILE_$(2)) tests/induct/$(INDUCT_BAD_FILE_$(2)); then \
    echo "MISS  induct $(2): the bad copy's edit found nothing to change"; status=1; fi

# $(call induct_run,DIR,PROOF,TASK,EXPECT[,LABEL]): one proof and its verdict
# line, setting status=1 on a miss. EXPECT is pass or fail. A bad copy counts
# as failed only on a counterexample from reset, not on a failed induction
# step. LABEL tells bad copies of one proof apart.
induct_run = \
  name="$(2)$(if $(3), $(3))$(if $(filter fail,$(4)), bad)$(if $(5), $(5))"; \
  log=$(1)/$(2)$(if $(3),_$(3)).log; \
  start=$$(date +%s); \
  ( cd $(1) && ulimit -v $(INDUCT_MEMORY) && \
    timeout $(INDUCT_TIMEOUT) sby -f -j 1 induct_$(2).sby $(3) ) > $$log 2>&1; code=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  depth=$$(sed -n 's/^depth *//p' $(1)/induct_$(2).sby 2>/dev/null); \
  failed=$$(grep -m1 -o 'failed assertion .* step [0-9]*' $$log \
    | sed -E -e 's/.* at ([^:]*):([0-9]+)[^ ]* step ([0-9]+)/\1:\2 in step \3/' \
            -e 's/.*_witness_\.(check_[0-9]+) at +step ([0-9]+)/\1 in step \2/'); \
  if [ "$(4)" = pass ]; then \
    if [ $$code -eq 0 ] && grep -q 'successful proof by k-induction' $$log; then \
      echo "ok    induct $$name: proved by induction at depth $$depth, $$seconds s"; \
    else \
      echo "MISS  induct $$name: no proof (exit $$code$${failed:+, $$failed}) after $$seconds s, see $$log"; \
      status=1; \
    fi; \
  elif [ $$code -eq 2 ] && [ -n "$$failed" ]; then \
    echo "ok    induct $$name: fails as it must, $$failed, $$seconds s"; \
  elif [ $$code -eq 0 ]; then \
    echo "MISS  induct $$name: the bad copy was proved equal"; status=1; \
  else \
    echo "MISS  induct $$name: no counterexample (exit $$code) after $$seconds s, see $$log"; status=1; \
  fi

# ============================================================================
# Targets
# ============================================================================

.PHONY: retime-induct retime-induct-bad induct-release

# A shallow clone lacks the release's commit, and then nothing is proved.
induct-release:
	@git cat-file -e $(INDUCT_RELEASE)^{commit} 2>/dev/null || { \
	  echo "MISS  induct: commit $(INDUCT_RELEASE) of release 1.2 is not in this clone (shallow?)"; exit 2; }

retime-induct: induct-release
	@status=0; \
	$(call induct_prepare,$(INDUCT)/cnt_flop,cnt_flop,rtl/subch); \
	$(call induct_run,$(INDUCT)/cnt_flop,cnt_flop,,pass); \
	$(call induct_prepare,$(INDUCT)/cnt_sram,cnt_sram,rtl/subch); \
	$(call induct_run,$(INDUCT)/cnt_sram,cnt_sram,bank,pass); \
	$(call induct_run,$(INDUCT)/cnt_sram,cnt_sram,row,pass); \
	$(call induct_prepare,$(INDUCT)/cnt_track,cnt_track,rtl/subch); \
	$(call induct_run,$(INDUCT)/cnt_track,cnt_track,bank,pass); \
	$(call induct_run,$(INDUCT)/cnt_track,cnt_track,row,pass); \
	$(call induct_prepare,$(INDUCT)/gate,gate,rtl/subch); \
	$(call induct_run,$(INDUCT)/gate,gate,bank,pass); \
	$(call induct_run,$(INDUCT)/gate,gate,row,pass); \
	$(call induct_run,$(INDUCT)/gate,gate,wide,pass); \
	exit $$status

retime-induct-bad: induct-release
	@status=0; \
	$(call induct_bad_copy,$(INDUCT)/bad/rtl_cnt_flop,cnt_flop); \
	$(call induct_prepare,$(INDUCT)/bad/cnt_flop,cnt_flop,$(INDUCT)/bad/rtl_cnt_flop); \
	$(call induct_run,$(INDUCT)/bad/cnt_flop,cnt_flop,,fail); \
	$(call induct_bad_copy,$(INDUCT)/bad/rtl_cnt_sram,cnt_sram); \
	$(call induct_prepare,$(INDUCT)/bad/cnt_sram,cnt_sram,$(INDUCT)/bad/rtl_cnt_sram); \
	$(call induct_run,$(INDUCT)/bad/cnt_sram,cnt_sram,bank,fail); \
	$(call induct_run,$(INDUCT)/bad/cnt_sram,cnt_sram,row,fail); \
	$(call induct_bad_copy,$(INDUCT)/bad/rtl_cnt_track,cnt_track); \
	$(call induct_prepare,$(INDUCT)/bad/cnt_track,cnt_track,$(INDUCT)/bad/rtl_cnt_track); \
	$(call induct_run,$(INDUCT)/bad/cnt_track,cnt_track,bank,fail); \
	$(call induct_run,$(INDUCT)/bad/cnt_track,cnt_track,row,fail); \
	$(call induct_bad_copy,$(INDUCT)/bad/rtl_ram_gate,ram_gate); \
	$(call induct_prepare,$(INDUCT)/bad/cnt_track_gate,cnt_track,$(INDUCT)/bad/rtl_ram_gate); \
	$(call induct_run,$(INDUCT)/bad/cnt_track_gate,cnt_track,bank,fail,gate); \
	$(call induct_run,$(INDUCT)/bad/cnt_track_gate,cnt_track,row,fail,gate); \
	$(call induct_prepare,$(INDUCT)/bad/gate,gate,rtl/subch); \
	$(call induct_bad_miter,$(INDUCT)/bad/gate,gate); \
	$(call induct_run,$(INDUCT)/bad/gate,gate,bank,fail); \
	$(call induct_run,$(INDUCT)/bad/gate,gate,row,fail); \
	$(call induct_run,$(INDUCT)/bad/gate,gate,wide,fail); \
	exit $$status
