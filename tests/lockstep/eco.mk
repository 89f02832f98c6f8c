# ----------------------------------------------------------------------------
# eco.mk  Lockstep of release 1.2 and revision 3 (release 2.2)
# ----------------------------------------------------------------------------

LOCKSTEP_ECO         := $(LOCKSTEP)/eco
LOCKSTEP_ECO_DESIGN  := designs/scrb_top_eco.json
LOCKSTEP_ECO_BAD     := id
LOCKSTEP_ECO_BAD_RUN := axi

.PHONY: eco-lockstep eco-lockstep-bad

# The same comparison with the ID revision field compared, on one run. It
# must end on a lockstep mismatch of s_axi_rdata.
eco-lockstep-bad: lockstep-release eco-src
	@start=$$(date +%s); \
	$(call lockstep_prepare,$(LOCKSTEP_ECO)/bad,--revision3 --unmask $(LOCKSTEP_ECO_BAD) --only-run $(LOCKSTEP_ECO_BAD_RUN),$(LOCKSTEP_ECO_DESIGN)); \
	$(call lockstep_program,$(LOCKSTEP_ECO)/bad,bench.f,scrb_tb,bench); \
	echo "run        $(LOCKSTEP_ECO_BAD_RUN) with the ID revision field compared (must fail)"; \
	$(call lockstep_runs,$(LOCKSTEP_ECO)/bad); \
	python3 tests/lockstep/lockstep_verdict.py --name eco-lockstep \
	  --bad-log $(LOCKSTEP_ECO)/bad/logs/$(LOCKSTEP_ECO_BAD_RUN).log --bad-port s_axi_rdata \
	  --bad-case "ID revision field compared" --seconds $$(( $$(date +%s) - start ))

eco-lockstep: eco-lockstep-bad
	@start=$$(date +%s); \
	$(call lockstep_prepare,$(LOCKSTEP_ECO)/compare,--revision3 --seeds '$(LOCKSTEP_SEEDS)',$(LOCKSTEP_ECO_DESIGN)); \
	$(call lockstep_program,$(LOCKSTEP_ECO)/compare,bench.f,scrb_tb,bench); \
	$(call lockstep_program,$(LOCKSTEP_ECO)/compare,own.f,lockstep_tb,own); \
	echo "run        $$(wc -l < $(LOCKSTEP_ECO)/compare/runs.txt) runs, $(THREADS) at once"; \
	$(call lockstep_runs,$(LOCKSTEP_ECO)/compare); \
	python3 tests/lockstep/lockstep_verdict.py --name eco-lockstep --runs $(LOCKSTEP_ECO)/compare/runs.txt \
	  --logs $(LOCKSTEP_ECO)/compare/logs --bad-log $(LOCKSTEP_ECO)/bad/logs/$(LOCKSTEP_ECO_BAD_RUN).log \
	  --bad-port s_axi_rdata --bad-case "ID revision field compared" \
	  --seconds $$(( $$(date +%s) - start )) | tee $(LOCKSTEP_ECO)/verdict.txt; \
	exit $${PIPESTATUS[0]}
