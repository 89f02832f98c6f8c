# ----------------------------------------------------------------------------
# checks.mk  The project's own checks beside the sign-off command
# ----------------------------------------------------------------------------

include tools/checks_tools.mk

CHECKS        := $(BUILD)/checks
CHECK_LEVELS  := scrb_subch scrb_top
CHECK_CORNERS ?= SS TT FF

CHECK_SDC_scrb_subch := constraints/scrb_subch_func.sdc
CHECK_SDC_scrb_top   := constraints/scrb_top_func.sdc

# Layout of each level: the newest of its checkpoints from detailed placement
# on, so that a stage left over from an earlier run is not judged. The
# netlist and parasitics follow from it.
newest        = $(firstword $(shell ls -t $(wildcard $(1)) 2>/dev/null) $(2))
check_db      = $(call newest,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/1[1-4]_*.odb,$(BUILD)/$(1)/11_detail.odb)
check_def     = $(call newest,$(BUILD)/$(1)/final.def $(BUILD)/$(1)/11_detail.def,$(BUILD)/$(1)/11_detail.def)
check_netlist = $(call newest,$(BUILD)/$(1)/final.v $(BUILD)/$(1)/10_stitch.v,$(BUILD)/$(1)/10_stitch.v)

# Each choice is made once, so that one run judges the same files throughout
# while a layout run writes new ones.
$(foreach level,$(CHECK_LEVELS),$(if $(CHECK_DB_$(level)),,$(eval CHECK_DB_$(level) := $(call check_db,$(level)))))

# A check prints its verdict on a line of its own, starting with ok or MISS.
# Only an ok with exit code 0 passes, so a tool that stops early fails.
# $(call verdict,LOG,NAME)
verdict = line=$$(grep -E '^(ok|MISS) ' $(1) | tail -1); \
  if [ -z "$$line" ]; then line="MISS  $(2): did not run, see $(1)"; code=2; fi; \
  echo "$$line"; case "$$line" in ok*) ;; *) [ $$code -ne 0 ] || code=1 ;; esac

.PHONY: checks checks-flat checks-skew checks-slvt checks-rules checks-fourstate checks-scan checks-bad

checks: checks-flat checks-skew checks-slvt checks-rules checks-fourstate checks-scan check-spares

# ============================================================================
# Flat timing and skew
# ============================================================================

# Netlist of each level for the flat timer, and parasitics estimated from its
# placement for a level that is not routed yet. The checks judge the
# databases as they stand and never name a layout stage as a prerequisite,
# so that they start no layout run.
# $(call flat_export,LEVEL)
flat_export = mkdir -p $(CHECKS)/$(1); echo "export     $(1) from $(CHECK_DB_$(1))"; \
  LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) STAGE_IN=$(CHECK_DB_$(1)) SDC=$(CHECK_SDC_$(1)) \
    EXPORT_NETLIST=$(CHECKS)/$(1)/flat.v EXPORT_SPEF=$(CHECKS)/$(1)/estimated.spef \
    $(LAYOUT_CHECK) scripts/flat_export.tcl > $(CHECKS)/$(1)/export.log 2>&1 \
    || { tail -20 $(CHECKS)/$(1)/export.log; echo "MISS  export of $(1) failed"; exit 2; }

check_spef = $(if $(filter %/final.odb,$(CHECK_DB_$(1))),$(BUILD)/$(1)/final.spef,$(CHECKS)/$(1)/estimated.spef)

FLAT_TOP_NETLIST       ?= $(CHECKS)/scrb_top/flat.v
FLAT_TOP_SPEF          ?= $(call check_spef,scrb_top)
FLAT_PARTITION_NETLIST ?= $(CHECKS)/scrb_subch/flat.v
FLAT_PARTITION_SPEF    ?= $(call check_spef,scrb_subch)
FLAT_SDC               ?= $(CHECK_SDC_scrb_top)

flat_env = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
  FLAT_SDC=$(FLAT_SDC)

# One session a corner, because a generated clock's latency mixes corners
# $(call flat_corners,SCRIPT,REPORT_VARIABLE,NAME,CORNERS)
define flat_corners
	@mkdir -p $(CHECKS); failed=""; \
	for corner in $(4); do \
	  $(flat_env) FLAT_CORNER=$$corner $(2)=$(CHECKS)/$(3)_$$corner.rpt \
	    $(LAYOUT_CHECK) $(1) > $(CHECKS)/$(3)_$$corner.log 2>&1; code=$$?; \
	  $(call verdict,$(CHECKS)/$(3)_$$corner.log,$(3) $$corner); \
	  [ $$code -eq 0 ] || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-$(3): FAIL at$$failed"; exit 1; fi; \
	echo "checks-$(3): PASS at $(4)"
endef

# A netlist given from outside is taken as it is.
.PHONY: checks-export
checks-export:
	@$(if $(filter $(CHECKS)/scrb_top/flat.v,$(FLAT_TOP_NETLIST)),$(call flat_export,scrb_top);) \
	$(if $(filter $(CHECKS)/scrb_subch/flat.v,$(FLAT_PARTITION_NETLIST)),$(call flat_export,scrb_subch);) true

checks-flat: checks-export
	$(call flat_corners,scripts/flat_timing.tcl,FLAT_REPORT,flat,$(CHECK_CORNERS))

checks-skew: checks-export
	$(call flat_corners,scripts/clock_skew.tcl,SKEW_REPORT,skew,$(CHECK_CORNERS))

# ============================================================================
# SLVT share
# ============================================================================

SLVT_DEFS ?= $(SLVT_DEF_scrb_subch) $(SLVT_DEF_scrb_top)
$(foreach level,$(CHECK_LEVELS),$(eval SLVT_DEF_$(level) := $(call check_def,$(level))))

checks-slvt:
	@mkdir -p $(CHECKS)
	@python3 scripts/slvt_share.py $(SLVT_DEFS) > $(CHECKS)/slvt.rpt 2>&1; code=$$?; \
	$(call verdict,$(CHECKS)/slvt.rpt,slvt); \
	if [ $$code -ne 0 ]; then echo "checks-slvt: FAIL"; exit 1; fi; echo "checks-slvt: PASS"

# ============================================================================
# Manufacturability rules
# ============================================================================

# The per-level report is a delivery: build/checks/LEVEL/rules.rpt
# $(call rules_level,LEVEL)
rules_level = mkdir -p $(CHECKS)/$(1); echo "rules      $(1) on $(CHECK_DB_$(1))"; \
  LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) STAGE_IN=$(CHECK_DB_$(1)) SDC=$(CHECK_SDC_$(1)) \
    RULES_REPORT=$(CHECKS)/$(1)/rules.rpt $(LAYOUT_CHECK) scripts/check_rules.tcl \
    > $(CHECKS)/$(1)/rules.log 2>&1; code=$$?; \
  grep -E '^(ok|MISS) ' $(CHECKS)/$(1)/rules.log \
    || echo "MISS  rules $(1): did not run, see $(CHECKS)/$(1)/rules.log"; \
  grep -q '^check_rules: $(1): all rules met' $(CHECKS)/$(1)/rules.log || code=1; \
  [ $$code -eq 0 ] || failed="$$failed $(1)"

checks-rules:
	@failed=""; \
	$(foreach level,$(CHECK_LEVELS),$(call rules_level,$(level));) \
	if [ -n "$$failed" ]; then echo "checks-rules: FAIL at$$failed"; exit 1; fi; \
	echo "checks-rules: PASS at $(CHECK_LEVELS)"

# ============================================================================
# Spare cells
# ============================================================================

# Each level's final database against the list that its spare stage wrote
# $(call spares_level,LEVEL,LIST,LOG)
# After an ECO, ECO_EDITS_LEVEL names the edit list that the used spares
# are judged against.
spares_level = LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) STAGE_IN=$(BUILD)/$(1)/16_fill.odb SPARE_LIST=$(2) \
  ECO_EDITS=$(ECO_EDITS_$(1)) $(LAYOUT_CHECK) scripts/check_spares.tcl > $(3) 2>&1; code=$$?

.PHONY: check-spares check-spares-bad
check-spares:
	@mkdir -p $(CHECKS); failed=""; \
	$(foreach level,$(CHECK_LEVELS),echo "spares     $(level) on $(BUILD)/$(level)/16_fill.odb"; \
	  $(call spares_level,$(level),$(BUILD)/$(level)/spares.tsv,$(CHECKS)/spares_$(level).log); \
	  grep -E '^(ok|MISS) ' $(CHECKS)/spares_$(level).log \
	    || echo "MISS  spares $(level): did not run, see $(CHECKS)/spares_$(level).log"; \
	  grep -q '^check_spares: $(level): all spares as listed' $(CHECKS)/spares_$(level).log || code=1; \
	  [ $$code -eq 0 ] || failed="$$failed $(level)";) \
	if [ -n "$$failed" ]; then echo "check-spares: FAIL at$$failed"; exit 1; fi; \
	echo "check-spares: PASS at $(CHECK_LEVELS)"

# A copy of the partition's list that gives its first NAND2x1 spare as a
# NAND2x2 must fail.
check-spares-bad:
	@mkdir -p $(BAD); bad=0; \
	awk -F '\t' -v OFS='\t' '!done && $$3 == "NAND2x1_ASAP7_75t_R" { $$3 = "NAND2x2_ASAP7_75t_R"; done = 1 } { print }' \
	  $(BUILD)/scrb_subch/spares.tsv > $(BAD)/spares_wrong_cell.tsv; \
	echo "spares     scrb_subch with a list that gives $$(awk -F '\t' '$$3 == "NAND2x2_ASAP7_75t_R" { print $$1; exit }' $(BAD)/spares_wrong_cell.tsv) as NAND2x2_ASAP7_75t_R (must fail)"; \
	$(call spares_level,scrb_subch,$(BAD)/spares_wrong_cell.tsv,$(BAD)/spares.log); \
	$(call expect_miss,spares,$(BAD)/spares.log,^MISS  spare [^ ]+ is [^ ]+, listed as NAND2x2_ASAP7_75t_R); \
	if [ $$bad -ne 0 ]; then echo "check-spares-bad: FAIL"; exit 1; fi; \
	echo "check-spares-bad: PASS, the check failed on its bad input"

# ============================================================================
# Cell models for simulation
# ============================================================================

# The kit's models name the RVT cells only. Copies for LVT and SLVT differ in
# the suffix alone, and their primitives are guarded against redefinition.
KIT_VERILOG  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS   := $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v) $(KIT_VERILOG)/empty.v
CHECK_MODELS := $(KIT_MODELS) \
  $(foreach vt,L SL,$(patsubst $(KIT_VERILOG)/%,$(CHECKS)/cells/$(vt)/%,$(KIT_MODELS)))

$(CHECKS)/cells/L/%.v: $(KIT_VERILOG)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS)/cells/SL/%.v: $(KIT_VERILOG)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

MACRO_MODELS := $(wildcard macros/*.v)

# ============================================================================
# Four-state simulation
# ============================================================================

FOURSTATE_RTL       = $(patsubst %,$(ECO_SRC)/%,$(RTL_scrb_top) $(filter-out $(RTL_scrb_top),$(RTL_scrb_subch)))
FOURSTATE_NETLISTS ?= $(BUILD)/scrb_top/synth.v $(BUILD)/scrb_subch/synth.v
FOURSTATE_BENCH    := tests/fourstate/scrb_fourstate_tb.sv

# $(call file_list,FILES,LIST)
file_list = mkdir -p $(dir $(2)); printf '%s\n' $(1) > $(2)

# $(call fourstate_run,LIST,LABEL,PLUSARGS)
fourstate_run = $(call check_sim,$(1),scrb_fourstate_tb,$(CHECKS)/fourstate_$(2).log,+label=$(2) $(3)); \
  code=$$?; $(call verdict,$(CHECKS)/fourstate_$(2).log,fourstate $(2))

checks-fourstate: $(CHECK_MODELS) $(ECO_SRC)/applied
	@$(call file_list,$(FOURSTATE_RTL) $(MACRO_MODELS) $(CHECK_MODELS) $(FOURSTATE_BENCH),$(CHECKS)/fourstate_rtl.f)
	@$(call file_list,$(FOURSTATE_NETLISTS) $(MACRO_MODELS) $(CHECK_MODELS) $(FOURSTATE_BENCH),$(CHECKS)/fourstate_netlist.f)
	@failed=""; \
	$(call fourstate_run,$(CHECKS)/fourstate_rtl.f,rtl,); [ $$code -eq 0 ] || failed="$$failed rtl"; \
	$(call fourstate_run,$(CHECKS)/fourstate_netlist.f,netlist,); [ $$code -eq 0 ] || failed="$$failed netlist"; \
	if [ -n "$$failed" ]; then echo "checks-fourstate: FAIL at$$failed"; exit 1; fi; \
	echo "checks-fourstate: PASS on RTL and netlist"

# ============================================================================
# Scan shift
# ============================================================================

$(foreach level,$(CHECK_LEVELS),$(if $(SCAN_NETLIST_$(level)),,$(eval SCAN_NETLIST_$(level) := $(call check_netlist,$(level)))))

# The top's chains run through the partition's netlist.
# $(call scan_run,LEVEL,NETLISTS,DIR[,PLUSARGS]): traces the chains, writes
# the testbench and shifts a pattern through every chain
scan_run = mkdir -p $(3); \
  python3 scripts/scan_bench.py --top $(1) --bench $(3)/scrb_scan_tb.sv --report $(3)/chains.rpt \
    --label "$(1) ($(notdir $(firstword $(2))))" $(2) > $(3)/trace.log 2>&1; code=$$?; \
  if [ $$code -ne 0 ]; then cat $(3)/trace.log; \
    grep -q '^MISS ' $(3)/trace.log || echo "MISS  scan $(1): chains not traced, see $(3)/trace.log"; \
  else \
    $(call file_list,$(2) $(MACRO_MODELS) $(CHECK_MODELS) $(3)/scrb_scan_tb.sv,$(3)/files.f); \
    $(call check_sim,$(3)/files.f,scrb_scan_tb,$(3)/sim.log,$(4)); code=$$?; \
    grep -E '^MISS  chain' $(3)/sim.log | head -8; \
    $(call verdict,$(3)/sim.log,scan $(1)); \
  fi

checks-scan: $(CHECK_MODELS)
	@failed=""; \
	$(call scan_run,scrb_subch,$(SCAN_NETLIST_scrb_subch),$(CHECKS)/scan_scrb_subch); \
	[ $$code -eq 0 ] || failed="$$failed scrb_subch"; \
	$(call scan_run,scrb_top,$(SCAN_NETLIST_scrb_top) $(SCAN_NETLIST_scrb_subch),$(CHECKS)/scan_scrb_top); \
	[ $$code -eq 0 ] || failed="$$failed scrb_top"; \
	if [ -n "$$failed" ]; then echo "checks-scan: FAIL at$$failed"; exit 1; fi; \
	echo "checks-scan: PASS at $(CHECK_LEVELS)"

# ============================================================================
# Bad inputs
# ============================================================================

# Every check must fail on its bad input from tests/cases, with the miss
# that the input was made for, so that a check that passes everything is
# caught.
BAD := $(CHECKS)/bad

# $(call expect_miss,NAME,LOG,PATTERN)
expect_miss = if [ $$code -eq 0 ]; then echo "checks-bad: $(1) passed its bad input"; bad=1; \
  elif grep -Eq '$(3)' $(2); then echo "checks-bad: $(1) failed as it must: $$(grep -Em1 '$(3)' $(2))"; \
  else echo "checks-bad: $(1) failed without the expected miss, see $(2)"; bad=1; fi

LONG_BRANCH_ENV = FLAT_TOP_NETLIST=tests/cases/long_branch_top.v FLAT_TOP_SPEF=tests/cases/long_branch_top.spef \
  FLAT_PARTITION_NETLIST=tests/cases/long_branch_subch.v FLAT_PARTITION_SPEF=tests/cases/long_branch_subch.spef \
  FLAT_SDC=tests/cases/long_branch.sdc FLAT_CORNER=SS

checks-bad: $(CHECK_MODELS) reset-timing-bad check-spares-bad
	@mkdir -p $(BAD); bad=0; \
	$(LONG_BRANCH_ENV) FLAT_REPORT=$(BAD)/flat.rpt $(LAYOUT_CHECK) scripts/flat_timing.tcl > $(BAD)/flat.log 2>&1; code=$$?; \
	$(call expect_miss,flat,$(BAD)/flat.log,^MISS  flat SS: .*hold WNS -); \
	$(LONG_BRANCH_ENV) SKEW_REPORT=$(BAD)/skew.rpt $(LAYOUT_CHECK) scripts/clock_skew.tcl > $(BAD)/skew.log 2>&1; code=$$?; \
	$(call expect_miss,skew,$(BAD)/skew.log,^MISS  skew SS: [0-9.]+ ps \(limit 100\)); \
	python3 scripts/slvt_share.py tests/cases/slvt_over_limit.def > $(BAD)/slvt.log 2>&1; code=$$?; \
	$(call expect_miss,slvt,$(BAD)/slvt.log,^MISS  slvt: 30.0%); \
	LEVEL=scrb_subch LEVEL_DIR=$(BUILD)/scrb_subch STAGE_IN=$(CHECK_DB_scrb_subch) STAGE_OUT=$(BAD)/rules.odb \
	  SDC=$(CHECK_SDC_scrb_subch) $(LAYOUT_CHECK) tests/cases/rules_violations.tcl > $(BAD)/rules_make.log 2>&1 \
	  || { tail -20 $(BAD)/rules_make.log; exit 1; }; \
	LEVEL=scrb_subch LEVEL_DIR=$(BUILD)/scrb_subch STAGE_IN=$(BAD)/rules.odb SDC=$(CHECK_SDC_scrb_subch) \
	  RULES_REPORT=$(BAD)/rules.rpt $(LAYOUT_CHECK) scripts/check_rules.tcl > $(BAD)/rules.log 2>&1; code=$$?; \
	$(call expect_miss,rules padding,$(BAD)/rules.log,^MISS  padding: [0-9]+ of [0-9]+ pin-dense); \
	$(call expect_miss,rules trunk,$(BAD)/rules.log,^MISS  clock trunks: 1 segments); \
	$(call expect_miss,rules tracks,$(BAD)/rules.log,^MISS  reserved tracks: 1 wire shapes); \
	$(call file_list,$(FOURSTATE_NETLISTS) $(MACRO_MODELS) $(CHECK_MODELS) $(FOURSTATE_BENCH),$(BAD)/fourstate.f); \
	$(call check_sim,$(BAD)/fourstate.f,scrb_fourstate_tb,$(BAD)/fourstate.log,+label=netlist \
	  $$(grep -v '^#' tests/cases/fourstate_no_lead.args)); code=$$?; \
	$(call expect_miss,fourstate,$(BAD)/fourstate.log,^MISS  fourstate netlist: .* unknown); \
	python3 tests/cases/scan_stuck_enable.py $(SCAN_NETLIST_scrb_subch) $(BAD)/scan_stuck_enable.v > $(BAD)/scan_make.log 2>&1 \
	  || { cat $(BAD)/scan_make.log; exit 1; }; \
	{ $(call scan_run,scrb_subch,$(BAD)/scan_stuck_enable.v,$(BAD)/scan); } > $(BAD)/scan.log 2>&1; \
	$(call expect_miss,scan,$(BAD)/scan.log,^MISS  chain [0-9]+: .* bits wrong); \
	{ $(call scan_run,scrb_subch,$(SCAN_NETLIST_scrb_subch),$(BAD)/scan_late,+late_enable); } > $(BAD)/scan_late.log 2>&1; \
	$(call expect_miss,scan enable order,$(BAD)/scan_late/sim.log,^MISS  scan [0-9]+ strobes of scan_out less than one clk period); \
	if [ $$bad -ne 0 ]; then echo "checks-bad: FAIL"; exit 1; fi; \
	echo "checks-bad: PASS, every check failed on its bad input"

# The testbench's reset latency run, against its table shifted by one cycle,
# must end in BENCH FAIL with a miss against the table. The simulator's exit
# code does not tell a failed run, so the log decides.
BENCH_FILES  = $(patsubst %,$(ECO_SRC)/%,model/scrb_ref_pkg.sv tb/scrb_tb_pkg.sv tb/scrb_tb.sv tb/scrb_tb_axi.sv tb/scrb_tb_mc.sv)

.PHONY: reset-timing-bad
reset-timing-bad: $(ECO_SRC)/applied
	@mkdir -p $(BAD)
	@$(call file_list,$(FOURSTATE_RTL) $(MACRO_MODELS) $(KIT_MODELS) $(BENCH_FILES),$(BAD)/reset_timing.f)
	@echo "bench      +test=reset_timing +reset_timing_skew=1 (must fail)"
	@$(call check_sim,$(BAD)/reset_timing.f,scrb_tb,$(BAD)/reset_timing.log,+test=reset_timing +reset_timing_skew=1); \
	code=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(BAD)/reset_timing.log | tail -1); \
	miss=$$(grep -Em1 '^ERROR .*reset_timing: .*, table [0-9]+$$' $(BAD)/reset_timing.log); \
	if [ "$$verdict" != "BENCH FAIL" ]; then \
	  echo "reset-timing-bad: FAIL, the run ended with '$${verdict:-no verdict}' (exit $$code), see $(BAD)/reset_timing.log"; exit 1; \
	elif [ -z "$$miss" ]; then \
	  echo "reset-timing-bad: FAIL, BENCH FAIL without a miss against the table, see $(BAD)/reset_timing.log"; exit 1; \
	fi; \
	echo "reset-timing-bad: PASS, the run failed as it must: $$miss"

# ============================================================================
# Worst paths
# ============================================================================

# The five worst setup paths at SS and hold paths at FF of each level and
# mode, on the final databases, one line each. A report, not a check.
WORST := $(CHECKS)/worst_paths

.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST); rm -f $(WORST)/worst_paths.txt; status=0; \
	for level in $(CHECK_LEVELS); do \
	  for mode in func shift capture; do \
	    for pair in setup:SS hold:FF; do \
	      check=$${pair%%:*}; corner=$${pair##*:}; name=$${level}_$${mode}_$${check}_$$corner; \
	      LEVEL=$$level LEVEL_DIR=$(BUILD)/$$level STAGE_IN=$(BUILD)/$$level/final.odb SDC=constraints/$${level}_func.sdc \
	      PATH_SDC=constraints/$${level}_$$mode.sdc PATH_CHECK=$$check PATH_CORNER=$$corner PATH_REPORT=$(WORST)/$$name.txt \
	        $(LAYOUT_CHECK) scripts/worst_paths.tcl > $(WORST)/$$name.log 2>&1 \
	        || { tail -5 $(WORST)/$$name.log; echo "worst-paths: $$name failed"; status=1; continue; }; \
	      cat $(WORST)/$$name.txt >> $(WORST)/worst_paths.txt; \
	    done; \
	  done; \
	done; \
	cat $(WORST)/worst_paths.txt; exit $$status

# ============================================================================
# Path classes at placement
# ============================================================================

# Endpoints within 5% of the period at SS on each level's placed database,
# grouped by start and end unit. A report for the run records, not a check.
CLASSES := $(CHECKS)/path_classes

.PHONY: path-classes
path-classes:
	@mkdir -p $(CLASSES); status=0; \
	for level in $(CHECK_LEVELS); do \
	  LEVEL=$$level LEVEL_DIR=$(BUILD)/$$level STAGE_IN=$(BUILD)/$$level/11_detail.odb SDC=constraints/$${level}_func.sdc \
	  CLASS_REPORT=$(CLASSES)/$$level.txt $(LAYOUT_CHECK) scripts/path_classes.tcl > $(CLASSES)/$$level.log 2>&1 \
	    || { tail -5 $(CLASSES)/$$level.log; echo "path-classes: $$level failed"; status=1; continue; }; \
	  cat $(CLASSES)/$$level.txt; \
	done; exit $$status

# ============================================================================
# Power breakdown
# ============================================================================

# Power of each level's grade run by figure, unit and clock gating, from the
# sign-off command's power table and activity and the level's final netlist.
# A report, not a check, but it stops where the rows do not add up to the
# run's figures or an input is cut or belongs to another layout.
POWER         := $(CHECKS)/power_breakdown
POWER_RUNS    := scrb_subch_1100:scrb_subch scrb_top_1100:scrb_top
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_LEVELS  ?= $(BUILD)

.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	@mkdir -p $(POWER); status=0; \
	for pair in $(POWER_RUNS); do \
	  run=$${pair%%:*}; level=$${pair##*:}; \
	  python3 scripts/power_breakdown.py $(POWER_SIGNOFF)/$$run $(POWER_LEVELS)/$$level/final.v \
	    --limits signoff/$$run.limits.toml --rst $(POWER)/$$run.rst || status=1; \
	done; exit $$status

# Copies of the partition's run, each spoiled in one way, must each stop the
# script with its own miss: the power table cut to half its rows, the
# activity cut inside a line, and the report without its total. The cut
# table is told apart only where the netlist is the run's own.
POWER_BAD_RUN := $(POWER_SIGNOFF)/scrb_subch_1100

power-breakdown-bad:
	@rm -rf $(POWER)/bad; bad=0; \
	for spoil in cut_table cut_activity no_total; do \
	  mkdir -p $(POWER)/bad/$$spoil/power $(POWER)/bad/$$spoil/activity; \
	  cp $(POWER_BAD_RUN)/report.json $(POWER)/bad/$$spoil/ || exit 1; \
	  cp $(POWER_BAD_RUN)/power/instances.tsv $(POWER)/bad/$$spoil/power/ || exit 1; \
	  cp $(POWER_BAD_RUN)/activity/activity.tcl $(POWER)/bad/$$spoil/activity/ || exit 1; \
	done; \
	table=$(POWER_BAD_RUN)/power/instances.tsv; \
	head -n $$(( $$(wc -l < $$table) / 2 )) $$table > $(POWER)/bad/cut_table/power/instances.tsv; \
	activity=$(POWER_BAD_RUN)/activity/activity.tcl; \
	head -c $$(( $$(wc -c < $$activity) / 2 )) $$activity | sed '$$ s/.$$//' \
	  > $(POWER)/bad/cut_activity/activity/activity.tcl; \
	sed -i 's/"power_mw"/"total_mw"/' $(POWER)/bad/no_total/report.json; \
	for case in "cut_table:instances of .* have no power row" "cut_activity:activity.tcl:[0-9]+: cannot parse" \
	            "no_total:report.json has no figure power_mw"; do \
	  spoil=$${case%%:*}; pattern=$${case#*:}; log=$(POWER)/bad/$$spoil.log; \
	  python3 scripts/power_breakdown.py $(POWER)/bad/$$spoil $(POWER_LEVELS)/scrb_subch/final.v \
	    --limits signoff/scrb_subch_1100.limits.toml > $$log 2>&1; code=$$?; \
	  line=$$(grep -Em1 "^MISS  power $$spoil: .*$$pattern" $$log); \
	  if [ $$code -eq 0 ]; then echo "power-breakdown-bad: $$spoil passed"; bad=1; \
	  elif [ -z "$$line" ]; then echo "power-breakdown-bad: $$spoil failed without the expected miss, see $$log"; bad=1; \
	  else echo "power-breakdown-bad: $$spoil failed as it must: $$line"; fi; \
	done; \
	if [ $$bad -ne 0 ]; then echo "power-breakdown-bad: FAIL"; exit 1; fi; \
	echo "power-breakdown-bad: PASS, the script stopped on every spoiled copy"
