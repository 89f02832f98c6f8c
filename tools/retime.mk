# ----------------------------------------------------------------------------
# retime.mk  Equivalence of the units changed for 909 ps
# ----------------------------------------------------------------------------

# Each unit changed for timing is proved equal to release 1.2's unit with
# registers free, and a bad copy of it must fail. The walker proof passes.
# The counter proofs end undecided, and the induction proofs of tests/induct
# stand in for them. The decoder proof passed up to release 2.1 and has ended
# undecided since run r17 (exit 2, no relation between the registers found),
# with the same tool versions and RTL. ABC's sequential
# equivalence (tests/seqeq) stands in for it.
RETIME        := $(BUILD)/retime
RETIME_PROVED := walker
RETIME_OPEN   := dec cnt_flop cnt_sram

# $(call retime_verdict,NAME,CODE,EXPECT): EXPECT is pass or fail
retime_verdict = if [ "$(3)" = pass ]; then \
    if [ $(2) -eq 0 ]; then echo "ok    retime $(1): equal to release 1.2"; \
    else echo "MISS  retime $(1): exit $(2), see $(RETIME)/$(1).log"; status=1; fi; \
  else \
    if [ $(2) -ne 0 ]; then echo "ok    retime $(1): fails as it must (exit $(2))"; \
    else echo "MISS  retime $(1): the bad copy was proved equal"; status=1; fi; \
  fi

.PHONY: retime retime-proved retime-open
retime: retime-proved retime-open

retime-proved:
	@mkdir -p $(RETIME); status=0; \
	for unit in $(RETIME_PROVED); do \
	  tools/retime_$$unit.sh $(RETIME)/$$unit > $(RETIME)/$$unit.log 2>&1; code=$$?; \
	  $(call retime_verdict,$$unit,$$code,pass); \
	  tools/retime_$$unit.sh $(RETIME)/$${unit}_bad --bad > $(RETIME)/$${unit}_bad.log 2>&1; code=$$?; \
	  $(call retime_verdict,$${unit}_bad,$$code,fail); \
	done; exit $$status

# The bad copies: the flags' steady bound one lower, and the forwarding
# compare of the SRAM counter against the wrong index bit
retime-open:
	@mkdir -p $(RETIME)/bad_flop; status=0; \
	tools/retime_dec.sh $(RETIME)/dec > $(RETIME)/dec.log 2>&1; code=$$?; \
	$(call retime_verdict,dec,$$code,pass); \
	tools/retime_dec.sh $(RETIME)/dec_bad --bad > $(RETIME)/dec_bad.log 2>&1; code=$$?; \
	$(call retime_verdict,dec_bad,$$code,fail); \
	cp rtl/subch/*.sv $(RETIME)/bad_flop/; \
	sed -i "s/next_threshold - 8'd1;/next_threshold - 8'd2;/" $(RETIME)/bad_flop/scrb_cnt_flop.sv; \
	sed "s/fetch_index == calc_index;/fetch_index == (calc_index ^ 1'b1);/" rtl/subch/scrb_cnt_sram.sv \
	  > $(RETIME)/bad_cnt_sram.sv; \
	if cmp -s $(RETIME)/bad_flop/scrb_cnt_flop.sv rtl/subch/scrb_cnt_flop.sv \
	   || cmp -s $(RETIME)/bad_cnt_sram.sv rtl/subch/scrb_cnt_sram.sv; then \
	  echo "MISS  retime: a bad copy's edit found nothing to change"; exit 1; fi; \
	tools/retime_cnt_flop.sh rtl/subch $(RETIME)/cnt_flop > $(RETIME)/cnt_flop.log 2>&1; code=$$?; \
	$(call retime_verdict,cnt_flop,$$code,pass); \
	tools/retime_cnt_flop.sh $(RETIME)/bad_flop $(RETIME)/cnt_flop_bad > $(RETIME)/cnt_flop_bad.log 2>&1; code=$$?; \
	$(call retime_verdict,cnt_flop_bad,$$code,fail); \
	tools/retime_cnt_sram.sh rtl/subch/scrb_cnt_sram.sv $(RETIME)/cnt_sram > $(RETIME)/cnt_sram.log 2>&1; code=$$?; \
	$(call retime_verdict,cnt_sram,$$code,pass); \
	tools/retime_cnt_sram.sh $(RETIME)/bad_cnt_sram.sv $(RETIME)/cnt_sram_bad > $(RETIME)/cnt_sram_bad.log 2>&1; code=$$?; \
	$(call retime_verdict,cnt_sram_bad,$$code,fail); \
	exit $$status
