# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of both levels and their read-back
# ----------------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
HANDOFF_LOGS    := $(HANDOFF)/logs
HANDOFF_CHECK   := $(HANDOFF)/check
HANDOFF_BAD     := $(HANDOFF)/bad
HANDOFF_TIMES    = $(HANDOFF_LOGS)/times.txt
HANDOFF_LEVELS  := scrb_subch scrb_top
HANDOFF_CORNERS := SS TT FF

# The controller and scan inputs, whose budgets count from clk at both levels.
# AXI inputs are left out, because the top's model relates them to clk while
# they are captured on the divided clock.
HANDOFF_PORTS   := mc* scan_in*

.PHONY: handoff handoff-check handoff-bad

# ============================================================================
# Inputs
# ============================================================================

# The final databases as the GDS stages left them. None is a prerequisite, so
# that the hand-off never starts a layout run.
HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(patsubst %,$(BUILD)/$(level)/%,16_fill.odb final.def final.v final.gds)) \
                  $(BUILD)/scrb_subch/views/scrb_subch.lef \
                  $(patsubst %,$(BUILD)/scrb_subch/views/scrb_subch_%.lib,$(HANDOFF_CORNERS))

# An input younger than this, in seconds, may still be written by a layout run.
HANDOFF_SETTLE := 60

# $(call handoff_older,FILE,THAN,REASON): fails when FILE is older than THAN
handoff_older = if [ $(1) -ot $(2) ]; then echo "handoff: $(1) is older than $(2), $(3)"; exit 1; fi

# A step's wall time goes to the log of times as well.
# $(call handoff_time,STEP)
handoff_time = printf '%-34s %7.1f s\n' "$(1)" "$$(( ($$(date +%s%N) - start) / 1000000 ))e-3" \
  | tee -a $(HANDOFF_TIMES)

input_stamps = stat -c '%n %s %Y' $(HANDOFF_INPUTS)

# ============================================================================
# Views of one level
# ============================================================================

# $(call handoff_level,LEVEL)
define handoff_level
	@start=$$(date +%s%N); \
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_LOGS)/$(1); mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)/$(1); \
	cp $(BUILD)/$(1)/16_fill.odb $(HANDOFF)/$(1)/$(1).odb && \
	cp $(BUILD)/$(1)/final.def   $(HANDOFF)/$(1)/$(1).def && \
	cp $(BUILD)/$(1)/final.gds   $(HANDOFF)/$(1)/$(1).gds && \
	cp $(BUILD)/$(1)/final.v     $(HANDOFF)/$(1)/$(1).v && \
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc flow/rules.tcl flow/pins/south_order.txt \
	  $(HANDOFF)/$(1)/ || exit 1; \
	if ! grep -q 'SDFH' $(HANDOFF)/$(1)/$(1).v || ! grep -Eq 'input \[[0-9]+:0\] scan_in;' $(HANDOFF)/$(1)/$(1).v; then \
	  echo "handoff: $(HANDOFF)/$(1)/$(1).v has no scan flops or scan ports"; exit 1; fi; \
	$(call handoff_time,$(1) copies)
	@for corner in $(HANDOFF_CORNERS); do \
	  start=$$(date +%s%N); \
	  LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) STAGE_IN=$(HANDOFF)/$(1)/$(1).odb VIEW_CORNER=$$corner \
	  HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_LOGS)/$(1) \
	  $(LAYOUT_CHECK) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)/views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/$(1)/views_$$corner.log; exit 1; }; \
	  $(call handoff_time,$(1) views $$corner); \
	done
	@start=$$(date +%s%N); \
	LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) STAGE_IN=$(HANDOFF)/$(1)/$(1).odb SDC=constraints/$(1)_func.sdc \
	  RULES_REPORT=$(HANDOFF)/$(1)/$(1)_rules.rpt $(LAYOUT_CHECK) scripts/check_rules.tcl \
	  > $(HANDOFF_LOGS)/$(1)/rules.log 2>&1; code=$$?; \
	grep -E '^(ok|MISS) ' $(HANDOFF_LOGS)/$(1)/rules.log; \
	grep -q '^check_rules: $(1): all rules met' $(HANDOFF_LOGS)/$(1)/rules.log || code=1; \
	if [ $$code -ne 0 ]; then echo "handoff: rules of $(1) not met, see $(HANDOFF_LOGS)/$(1)/rules.log"; exit 1; fi; \
	$(call handoff_time,$(1) rules report)
endef

# ============================================================================
# Listing
# ============================================================================

# $(call handoff_manifest,LEVEL)
define handoff_manifest
	@start=$$(date +%s%N); \
	{ echo "Hand-off of $(1) from $(BUILD)/$(1)/16_fill.odb of $$(date -r $(BUILD)/$(1)/16_fill.odb '+%Y-%m-%d %H:%M:%S'),"; \
	  echo "checkout $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  echo; \
	  printf '%-28s %12s  %s\n' File Bytes MD5; \
	  ( cd $(HANDOFF)/$(1) && for file in $$(ls | grep -v '^MANIFEST'); do \
	      printf '%-28s %12d  %s\n' $$file $$(stat -c %s $$file) $$(md5sum < $$file | cut -d' ' -f1); \
	    done ); } > $(HANDOFF)/$(1)/MANIFEST.txt.tmp && mv $(HANDOFF)/$(1)/MANIFEST.txt.tmp $(HANDOFF)/$(1)/MANIFEST.txt; \
	$(call handoff_time,$(1) manifest)
endef

# ============================================================================
# Read-back of the top
# ============================================================================

# The top's abstract and each corner's model are read as the chip reads them
# and held against the DEF and against flat timing of both netlists on the
# hand-off's own parasitics. Corners that fail are left in failed.
# $(call handoff_readback,LIB_DIR,CORNERS,WORK_DIR)
handoff_readback = mkdir -p $(3); \
  for corner in $(2); do \
    start=$$(date +%s%N); \
    FLAT_CORNER=$$corner \
    FLAT_TOP_NETLIST=$(HANDOFF)/scrb_top/scrb_top.v FLAT_TOP_SPEF=$(HANDOFF)/scrb_top/scrb_top_$$corner.spef \
    FLAT_PARTITION_NETLIST=$(HANDOFF)/scrb_subch/scrb_subch.v FLAT_PARTITION_SPEF=$(HANDOFF)/scrb_subch/scrb_subch_$$corner.spef \
    HANDOFF_SDC=constraints/scrb_top_func.sdc HANDOFF_PORTS='$(HANDOFF_PORTS)' HANDOFF_WORK=$(3) \
    HANDOFF_FIGURES=$(3)/flat_$$corner.txt \
      $(LAYOUT_CHECK) scripts/handoff_flat.tcl > $(3)/flat_$$corner.log 2>&1; code=$$?; \
    if [ $$code -eq 0 ]; then \
      HANDOFF_CORNER=$$corner HANDOFF_LEF=$(HANDOFF)/scrb_top/scrb_top.lef \
      HANDOFF_LIB=$(1)/scrb_top_$$corner.lib HANDOFF_DEF=$(HANDOFF)/scrb_top/scrb_top.def \
      HANDOFF_SDC=constraints/scrb_top_func.sdc HANDOFF_PORTS='$(HANDOFF_PORTS)' HANDOFF_WORK=$(3) \
      HANDOFF_FIGURES=$(3)/flat_$$corner.txt \
        $(LAYOUT_CHECK) scripts/handoff_check.tcl > $(3)/check_$$corner.log 2>&1; code=$$?; \
      grep -E '^(ok|MISS) ' $(3)/check_$$corner.log | sed '$$d'; \
      $(call verdict,$(3)/check_$$corner.log,handoff $$corner); \
    else \
      $(call verdict,$(3)/flat_$$corner.log,handoff $$corner flat timing); \
    fi; \
    [ $$code -eq 0 ] || failed="$$failed $$corner"; \
    $(call handoff_time,read-back $$corner); \
  done

# ============================================================================
# Targets
# ============================================================================

handoff:
	@mkdir -p $(HANDOFF_LOGS); rm -f $(HANDOFF_TIMES); \
	for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing, make gds builds it"; exit 1; fi; \
	  age=$$(( $$(date +%s) - $$(stat -c %Y $$file) )); \
	  if [ $$age -lt $(HANDOFF_SETTLE) ]; then echo "handoff: $$file changed $$age s ago, a layout run may still be writing it"; exit 1; fi; \
	done; \
	for level in $(HANDOFF_LEVELS); do \
	  for file in final.def final.v final.gds; do \
	    $(call handoff_older,$(BUILD)/$$level/$$file,$(BUILD)/$$level/16_fill.odb,make gds renews it); \
	  done; \
	done; \
	for file in $(filter $(BUILD)/scrb_subch/views/%,$(HANDOFF_INPUTS)); do \
	  $(call handoff_older,$$file,$(BUILD)/scrb_subch/16_fill.odb,the partition's views are stale); \
	  $(call handoff_older,$(BUILD)/scrb_top/16_fill.odb,$$file,the top was built on older partition views); \
	done; \
	$(call handoff_older,$(BUILD)/scrb_top/final.gds,$(BUILD)/scrb_subch/final.gds,the top's GDS holds an older partition); \
	$(input_stamps) > $(HANDOFF_LOGS)/inputs.txt; \
	echo "handoff    from $(BUILD) into $(HANDOFF)"; \
	echo "handoff-start $$(date +%s%N)" > $(HANDOFF_LOGS)/started
	$(call handoff_level,scrb_subch)
	$(call handoff_level,scrb_top)
	$(call handoff_manifest,scrb_subch)
	$(call handoff_manifest,scrb_top)
	@failed=""; $(call handoff_readback,$(HANDOFF)/scrb_top,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)); \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL at$$failed"; exit 1; fi; \
	echo "handoff-check: PASS at $(HANDOFF_CORNERS)"
	@$(input_stamps) | cmp -s - $(HANDOFF_LOGS)/inputs.txt \
	  || { echo "handoff: the inputs in $(BUILD) changed during the hand-off, run it again"; exit 1; }; \
	start=$$(awk '{print $$2}' $(HANDOFF_LOGS)/started); \
	$(call handoff_time,handoff total)

handoff-check: HANDOFF_TIMES = $(HANDOFF_CHECK)/times.txt
handoff-check:
	@for file in $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/MANIFEST.txt); do \
	  [ -s $$file ] || { echo "handoff-check: $$file is missing, make handoff builds it"; exit 1; }; \
	done; \
	mkdir -p $(HANDOFF_CHECK); rm -f $(HANDOFF_TIMES); \
	failed=""; $(call handoff_readback,$(HANDOFF)/scrb_top,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)); \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL at$$failed"; exit 1; fi; \
	echo "handoff-check: PASS at $(HANDOFF_CORNERS)"

# ============================================================================
# Bad input
# ============================================================================

# The read-back must fail on a copy of the top's fast-corner model whose hold
# at one controller input is 3 ps kinder than the layout gives.
HANDOFF_BAD_PIN := mc2_snp_addr[7]

handoff-bad: HANDOFF_TIMES = $(HANDOFF_BAD)/times.txt
handoff-bad:
	@[ -s $(HANDOFF)/scrb_top/MANIFEST.txt ] || { echo "handoff-bad: $(HANDOFF)/scrb_top is missing, make handoff builds it"; exit 1; }; \
	rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)/work; \
	echo "handoff-bad: top's FF model with the hold of $(HANDOFF_BAD_PIN) eased (must fail)"; \
	python3 tests/cases/handoff_kind_hold.py $(HANDOFF)/scrb_top/scrb_top_FF.lib $(HANDOFF_BAD)/scrb_top_FF.lib \
	  '$(HANDOFF_BAD_PIN)' 3 || exit 1; \
	failed=""; \
	{ $(call handoff_readback,$(HANDOFF_BAD),FF,$(HANDOFF_BAD)/work); } > $(HANDOFF_BAD)/check.log 2>&1; \
	cat $(HANDOFF_BAD)/check.log; bad=0; code=$$([ -n "$$failed" ] && echo 1 || echo 0); \
	$(call expect_miss,handoff,$(HANDOFF_BAD)/check.log,^MISS  handoff FF hold: .* kinder by over 0.0 ps at 1 of [0-9]+ ports \($(subst [,\[,$(subst ],\],$(HANDOFF_BAD_PIN)))\)); \
	if [ $$bad -ne 0 ]; then echo "handoff-bad: FAIL"; exit 1; fi; \
	echo "handoff-bad: PASS, the read-back failed on its bad input"
