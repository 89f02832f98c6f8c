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

# Each level has a functional model and a test model per corner. The test
# model is written from the capture constraints and serves shift as well, so
# the read-back holds it against flat timing in both test modes.
HANDOFF_MODES   := func capture shift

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
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc constraints/$(1)_capture.sdc \
	  flow/rules.tcl flow/pins/south_order.txt $(HANDOFF)/$(1)/ || exit 1; \
	if ! grep -q 'SDFH' $(HANDOFF)/$(1)/$(1).v || ! grep -Eq 'input \[[0-9]+:0\] scan_in;' $(HANDOFF)/$(1)/$(1).v; then \
	  echo "handoff: $(HANDOFF)/$(1)/$(1).v has no scan flops or scan ports"; exit 1; fi; \
	$(call handoff_time,$(1) copies)
	@for corner in $(HANDOFF_CORNERS); do \
	  for mode in func test; do \
	    start=$$(date +%s%N); \
	    LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) STAGE_IN=$(HANDOFF)/$(1)/$(1).odb VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	    HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_LOGS)/$(1) \
	    $(LAYOUT_CHECK) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)/views_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(HANDOFF_LOGS)/$(1)/views_$${mode}_$$corner.log; exit 1; }; \
	    $(call handoff_time,$(1) views $$mode $$corner); \
	  done; \
	done; \
	[ -s $(HANDOFF)/$(1)/$(1)_spares.tsv ] || { echo "handoff: $(HANDOFF)/$(1)/$(1)_spares.tsv was not written"; exit 1; }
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
# hand-off's own parasitics, in each mode with its constraints. The capture
# and shift modes read the test model. Modes and corners that fail are left
# in failed.
# $(call handoff_readback,LIB_DIR,MODES,CORNERS,WORK_DIR)
handoff_readback = mkdir -p $(4); \
  for mode in $(2); do \
    model=scrb_top_test; [ $$mode = func ] && model=scrb_top; \
    for corner in $(3); do \
      start=$$(date +%s%N); \
      FLAT_CORNER=$$corner HANDOFF_MODE=$$mode \
      FLAT_TOP_NETLIST=$(HANDOFF)/scrb_top/scrb_top.v FLAT_TOP_SPEF=$(HANDOFF)/scrb_top/scrb_top_$$corner.spef \
      FLAT_PARTITION_NETLIST=$(HANDOFF)/scrb_subch/scrb_subch.v FLAT_PARTITION_SPEF=$(HANDOFF)/scrb_subch/scrb_subch_$$corner.spef \
      HANDOFF_SDC=constraints/scrb_top_$$mode.sdc HANDOFF_WORK=$(4) HANDOFF_FIGURES=$(4)/flat_$${mode}_$$corner.txt \
        $(LAYOUT_CHECK) scripts/handoff_flat.tcl > $(4)/flat_$${mode}_$$corner.log 2>&1; code=$$?; \
      if [ $$code -eq 0 ]; then \
        HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_LEF=$(HANDOFF)/scrb_top/scrb_top.lef \
        HANDOFF_LIB=$(1)/$${model}_$$corner.lib HANDOFF_DEF=$(HANDOFF)/scrb_top/scrb_top.def \
        HANDOFF_SDC=constraints/scrb_top_$$mode.sdc HANDOFF_WORK=$(4) HANDOFF_FIGURES=$(4)/flat_$${mode}_$$corner.txt \
          $(LAYOUT_CHECK) scripts/handoff_check.tcl > $(4)/check_$${mode}_$$corner.log 2>&1; code=$$?; \
        grep -E '^(ok|MISS) ' $(4)/check_$${mode}_$$corner.log | sed '$$d'; \
        $(call verdict,$(4)/check_$${mode}_$$corner.log,handoff $$corner $$mode); \
      else \
        $(call verdict,$(4)/flat_$${mode}_$$corner.log,handoff $$corner $$mode flat timing); \
      fi; \
      [ $$code -eq 0 ] || failed="$$failed $$mode/$$corner"; \
      $(call handoff_time,read-back $$mode $$corner); \
    done; \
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
	@python3 scripts/scan_bench.py --top scrb_top --bench $(HANDOFF_LOGS)/scan_tb.sv \
	  --report $(HANDOFF_LOGS)/scan_chains.rpt --order $(HANDOFF)/scrb_top/scrb_top_scan_chains.txt \
	  $(HANDOFF)/scrb_top/scrb_top.v $(HANDOFF)/scrb_subch/scrb_subch.v
	@python3 scripts/scan_bench.py --top scrb_subch --bench $(HANDOFF_LOGS)/scan_subch_tb.sv \
	  --report $(HANDOFF_LOGS)/scan_subch_chains.rpt --order $(HANDOFF)/scrb_subch/scrb_subch_scan_chains.txt \
	  $(HANDOFF)/scrb_subch/scrb_subch.v
	$(call handoff_manifest,scrb_subch)
	$(call handoff_manifest,scrb_top)
	@failed=""; $(call handoff_readback,$(HANDOFF)/scrb_top,$(HANDOFF_MODES),$(HANDOFF_CORNERS),$(HANDOFF_CHECK)); \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL at$$failed"; exit 1; fi; \
	echo "handoff-check: PASS in $(HANDOFF_MODES) at $(HANDOFF_CORNERS)"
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
	failed=""; $(call handoff_readback,$(HANDOFF)/scrb_top,$(HANDOFF_MODES),$(HANDOFF_CORNERS),$(HANDOFF_CHECK)); \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL at$$failed"; exit 1; fi; \
	echo "handoff-check: PASS in $(HANDOFF_MODES) at $(HANDOFF_CORNERS)"

# ============================================================================
# Bad input
# ============================================================================

# The read-back must fail on a copy of the top's fast-corner functional model
# in which the hold of one snoop input and the late delay to one controller
# output are each eased by 10 ps. The guard band leaves the model up to about
# 7 ps harsher than flat timing at these ports, so a smaller step would not
# show. Neither port is its group's worst.
HANDOFF_BAD_HOLD_PIN   := mc2_snp_addr[7]
HANDOFF_BAD_OUTPUT_PIN := mc3_wb_data[17]
HANDOFF_BAD_EASE       := 10

# $(call handoff_pattern,PORT): the port's name as a regular expression
handoff_pattern = $(subst [,\[,$(subst ],\],$(1)))

handoff-bad: HANDOFF_TIMES = $(HANDOFF_BAD)/times.txt
handoff-bad:
	@[ -s $(HANDOFF)/scrb_top/MANIFEST.txt ] || { echo "handoff-bad: $(HANDOFF)/scrb_top is missing, make handoff builds it"; exit 1; }; \
	rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)/work; \
	echo "handoff-bad: top's FF model with the hold of $(HANDOFF_BAD_HOLD_PIN) and the delay to $(HANDOFF_BAD_OUTPUT_PIN) eased (must fail)"; \
	python3 tests/cases/handoff_kind_hold.py $(HANDOFF)/scrb_top/scrb_top_FF.lib $(HANDOFF_BAD)/work/hold_FF.lib \
	  '$(HANDOFF_BAD_HOLD_PIN)' $(HANDOFF_BAD_EASE) || exit 1; \
	python3 tests/cases/handoff_kind_output.py $(HANDOFF_BAD)/work/hold_FF.lib $(HANDOFF_BAD)/scrb_top_FF.lib \
	  '$(HANDOFF_BAD_OUTPUT_PIN)' $(HANDOFF_BAD_EASE) || exit 1; \
	failed=""; \
	{ $(call handoff_readback,$(HANDOFF_BAD),func,FF,$(HANDOFF_BAD)/work); } > $(HANDOFF_BAD)/check.log 2>&1; \
	cat $(HANDOFF_BAD)/check.log; bad=0; code=$$([ -n "$$failed" ] && echo 1 || echo 0); \
	$(call expect_miss,handoff hold,$(HANDOFF_BAD)/check.log,^MISS  handoff FF func snoop hold: .* kinder by over 0.0 ps at 1 of [0-9]+ ports \($(call handoff_pattern,$(HANDOFF_BAD_HOLD_PIN))\)); \
	$(call expect_miss,handoff output,$(HANDOFF_BAD)/check.log,^MISS  handoff FF func controller setup: .* kinder by over 0.0 ps at 1 of [0-9]+ ports \($(call handoff_pattern,$(HANDOFF_BAD_OUTPUT_PIN))\)); \
	if [ $$bad -ne 0 ]; then echo "handoff-bad: FAIL"; exit 1; fi; \
	echo "handoff-bad: PASS, the read-back failed on its bad input"

# ============================================================================
# Abstracts against release 1.2
# ============================================================================

# The grade must drop into the chip's floorplan, so each level's abstract
# equals release 1.2's pin for pin and in its outline. The pin tables in
# views/release_1.2 were written by scripts/lef_pins.py from the abstracts
# that release 1.2's hand-off gives (commit 04dc4ed).
LEF_REFERENCE := views/release_1.2
LEF_GRADE     := $(BUILD)/scrb_subch/views/scrb_subch.lef $(HANDOFF)/scrb_top/scrb_top.lef

.PHONY: lef-check lef-check-bad
lef-check:
	@status=0; for lef in $(LEF_GRADE); do \
	  [ -s $$lef ] || { echo "MISS  pins: $$lef is missing"; status=1; continue; }; \
	  python3 scripts/lef_pins.py $$lef $(LEF_REFERENCE)/$$(basename $$lef .lef).pins || status=1; \
	done; exit $$status

# A copy of the partition's abstract with its clock pin moved by one track
# must fail.
lef-check-bad:
	@mkdir -p $(HANDOFF_BAD); \
	awk '/^  PIN clk$$/ {pin = 1} pin && /RECT/ && !moved {$$2 += 0.144; $$4 += 0.144; moved = 1} {print}' \
	  $(BUILD)/scrb_subch/views/scrb_subch.lef > $(HANDOFF_BAD)/scrb_subch_clk_moved.lef; \
	if python3 scripts/lef_pins.py $(HANDOFF_BAD)/scrb_subch_clk_moved.lef $(LEF_REFERENCE)/scrb_subch.pins; then \
	  echo "lef-check-bad: a moved clock pin passed"; exit 1; fi; \
	echo "lef-check-bad: the moved clock pin fails, as it must"
