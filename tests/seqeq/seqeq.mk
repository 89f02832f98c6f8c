# ----------------------------------------------------------------------------
# seqeq.mk  Decoder against release 1.2's, by sequential equivalence
# ----------------------------------------------------------------------------

SEQEQ := $(BUILD)/seqeq

# The decoder is proved equal to release 1.2's decoder, and a bad copy must
# be shown to differ. An undecided run fails either way.
.PHONY: retime-seq
retime-seq:
	@mkdir -p $(SEQEQ); status=0; \
	start=$$(date +%s); tests/seqeq/seqeq_dec.sh $(SEQEQ)/dec > $(SEQEQ)/dec.log 2>&1; code=$$?; \
	if [ $$code -eq 0 ]; then echo "ok    seqeq dec: equal to release 1.2, $$(( $$(date +%s) - start )) s"; \
	else echo "MISS  seqeq dec: exit $$code, see $(SEQEQ)/dec.log"; status=1; fi; \
	start=$$(date +%s); tests/seqeq/seqeq_dec.sh $(SEQEQ)/dec_bad --bad > $(SEQEQ)/dec_bad.log 2>&1; code=$$?; \
	if [ $$code -eq 1 ]; then echo "ok    seqeq dec_bad: differs as it must, $$(( $$(date +%s) - start )) s"; \
	else echo "MISS  seqeq dec_bad: exit $$code where a difference must be found, see $(SEQEQ)/dec_bad.log"; status=1; fi; \
	exit $$status
