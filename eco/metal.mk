# ----------------------------------------------------------------------------
# metal.mk  Revision 3 as a metal-only ECO on release 2.1's layouts
# ----------------------------------------------------------------------------

# Not included by the Makefile. These rules start from release 2.1's routed
# databases, which the tree built before release 2.2 was laid out again;
# they run in a checkout of commit b82a559.

include tools/eco_tools.mk

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The patched RTL is synthesized with the release's script. The netlist is
# the reference of the equivalence check and the start of the comparison
# with the routed netlist; it is not placed.
define eco_synth_rules
$(ECO)/$(1)/synth.v: $(ECO_SRC)/applied $(call stamp,$(SDC_$(1)) $(SYNTH_SCRIPT) tools/tools.mk)
	$$(call synth,$(1),$$(patsubst %,$$(ECO_SRC_REAL)/%,$(RTL_$(1))),$(SDC_$(1)),$(BOXES_$(1)),$(MACRO_LIBS),$(ECO)/$(1)/synth,$(ECO)/$(1)/logs/1_synth.log,$(PLANNED_$(1)))
	@cp $(ECO)/$(1)/synth/$(1).v $$@
endef
$(foreach level,scrb_subch scrb_top,$(eval $(call eco_synth_rules,$(level))))

.PHONY: eco-synth
eco-synth: $(ECO)/scrb_subch/synth.v $(ECO)/scrb_top/synth.v

# ============================================================================
# Edits on the routed layouts
# ============================================================================

# Each level starts from release 2.1's routed database, which make rebuilds
# with the release's scripts. The partition goes first, because the top
# reads its new views.
ECO_STAGE_DEPS = $(call stamp,flow/open.tcl flow/rules.tcl flow/spare_list.tcl flow/$(1).tcl $(SDC_$(1)) $(LAYOUT_HOOKS) $(ECO_HOOKS))
ECO_ROUTE_DEPS = $(call stamp,flow/eco_route.tcl flow/eco_route_nets.tcl flow/eco_read.tcl scripts/def_splice.py scripts/def_trim.py scripts/eco_faults.py)

# $(call eco_run,LEVEL,SCRIPT,LOG,VARIABLES)
define eco_run
	@echo "layout     $(2) -> $(3)"
	@mkdir -p $(ECO)/$(1)/logs $(ECO)/$(1)/reports
	@LEVEL=$(1) LEVEL_DIR=$(ECO)/$(1) SDC=$(SDC_$(1)) SPARE_LIST=$(BUILD)/$(1)/spares.tsv \
	  ECO_LAYERS='M2 M5' ECO_FREE_NEAR=0 $(4) $(LAYOUT_CHECK) $(2) > $(3) 2>&1 || { tail -20 $(3); false; }
	@tools/log_check.sh $(3)
endef

# $(call eco_route,LEVEL,IN_ODB,NETS,CELLS,NAME): the changed nets routed in
# a session of their own and spliced back into the layout
define eco_route
	$(call eco_run,$(1),flow/eco_route.tcl,$(ECO)/$(1)/logs/$(5)_clear.log,STAGE_IN=$(2) NETS_IN=$(3) DEF_OUT=$(ECO)/$(1)/$(5)_cleared.def)
	@python3 scripts/def_trim.py --def $(ECO)/$(1)/$(5)_cleared.def --trims $(ECO)/$(1)/reports/eco_trims.txt --tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --out $(ECO)/$(1)/$(5)_trimmed.def > $(ECO)/$(1)/logs/$(5)_trim.log 2>&1 || { cat $(ECO)/$(1)/logs/$(5)_trim.log; false; }
	$(call eco_run,$(1),flow/eco_route_nets.tcl,$(ECO)/$(1)/logs/$(5)_nets.log,DEF_IN=$(ECO)/$(1)/$(5)_trimmed.def CELLS_IN=$(4) NETS_OUT=$(ECO)/$(1)/reports/$(5)_routed_nets.txt DEF_OUT=$(ECO)/$(1)/$(5)_nets.def)
	@python3 scripts/def_splice.py --base $(ECO)/$(1)/$(5)_trimmed.def --routed $(ECO)/$(1)/$(5)_nets.def \
	  --nets $(ECO)/$(1)/reports/$(5)_routed_nets.txt --out $(ECO)/$(1)/$(5).def > $(ECO)/$(1)/logs/$(5)_splice.log
	$(call eco_run,$(1),flow/eco_read.tcl,$(ECO)/$(1)/logs/$(5)_read.log,STAGE_IN= DEF_IN=$(ECO)/$(1)/$(5).def STAGE_OUT=$(ECO)/$(1)/$(5).odb ECO_TRIMS=$(ECO)/$(1)/reports/eco_trims.txt)
	@python3 scripts/eco_faults.py --log $(ECO)/$(1)/logs/$(5)_read.log --markers $(ECO)/$(1)/$(5)_drc.rpt \
	  --trims $(ECO)/$(1)/reports/eco_trims.txt | tee $(ECO)/$(1)/reports/$(5)_faults.txt; test $${PIPESTATUS[0]} -eq 0 || { rm -f $(ECO)/$(1)/$(5).odb; false; }
endef

define eco_level_rules
$(ECO)/$(1)/1_edit.odb: eco/$(1).edits $(BUILD)/$(1)/16_fill.odb $(call stamp,eco/$(1).edits flow/eco_edit.tcl) $(call ECO_STAGE_DEPS,$(1)) $(2)
	$$(call eco_run,$(1),flow/eco_edit.tcl,$(ECO)/$(1)/logs/1_edit.log,STAGE_IN=$(BUILD)/$(1)/16_fill.odb STAGE_OUT=$$@ ECO_EDITS=eco/$(1).edits)

$(ECO)/$(1)/2_route.odb: $(ECO)/$(1)/1_edit.odb $(ECO_ROUTE_DEPS) $(call ECO_STAGE_DEPS,$(1))
	$$(call eco_route,$(1),$$<,$(ECO)/$(1)/reports/eco_nets.txt,$(ECO)/$(1)/reports/eco_cells.txt,2_route)

# The final database and views come out without a filler stage, because the
# release's fillers stay where they are.
$(ECO)/$(1)/final.odb: $(ECO)/$(1)/2_route.odb $(call stamp,flow/eco_final.tcl) $(call ECO_STAGE_DEPS,$(1))
	$$(call eco_run,$(1),flow/eco_final.tcl,$(ECO)/$(1)/logs/3_final.log,STAGE_IN=$$< STAGE_OUT=$(ECO)/$(1)/3_final.odb ECO_EDITS=eco/$(1).edits)
	@ln -sfn 3_final.odb $(ECO)/$(1)/16_fill.odb
endef

$(eval $(call eco_level_rules,scrb_subch,))
$(eval $(call eco_level_rules,scrb_top,$(ECO)/scrb_subch/views/scrb_subch.lef))

# Partition views for the top, one corner a session, from the ECO'd database.
# The view script times a database named 16_fill.odb on its parasitics with
# the tree propagated, so it reads the final stage by that name.
ECO_PARTITION_VIEWS := $(ECO)/scrb_subch/views/scrb_subch.lef \
                       $(patsubst %,$(ECO)/scrb_subch/views/scrb_subch_%.lib,SS TT FF) \
                       $(patsubst %,$(ECO)/scrb_subch/views/scrb_subch_%.mean,SS TT FF)

$(ECO_PARTITION_VIEWS) &: $(ECO)/scrb_subch/final.odb $(call stamp,flow/views.tcl flow/scrb_subch.tcl $(SDC_scrb_subch))
	@mkdir -p $(ECO)/scrb_subch/views
	@for corner in SS TT FF; do \
	  echo "views      eco/scrb_subch $$corner"; \
	  LEVEL=scrb_subch LEVEL_DIR=$(ECO)/scrb_subch STAGE_IN=$(ECO)/scrb_subch/16_fill.odb VIEW_CORNER=$$corner \
	  $(LAYOUT_CHECK) flow/views.tcl > $(ECO)/scrb_subch/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO)/scrb_subch/logs/views_$$corner.log; exit 1; }; \
	done

# ============================================================================
# GDS
# ============================================================================

# $(call eco_stream,LEVEL,LEFS,BLOCKS)
define eco_stream
	@echo "gds        eco/$(1)"
	@klayout -zz -r flow/gds.py -rd def_file=$(ECO)/$(1)/final.def -rd out=$(ECO)/$(1)/final.gds \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs='$(KIT_LEFS) $(abspath $(2))' -rd cell_gds='$(KIT_GDS)' \
	  -rd blocks='$(3)' -rd empty_allowed='fakeram7_*' > $(ECO)/$(1)/logs/4_gds.log 2>&1 \
	  || { tail -20 $(ECO)/$(1)/logs/4_gds.log; false; }
endef

$(ECO)/scrb_subch/final.gds: $(ECO)/scrb_subch/final.odb $(call stamp,flow/gds.py)
	$(call eco_stream,scrb_subch,$(MACRO_LEFS),)

$(ECO)/scrb_top/final.gds: $(ECO)/scrb_top/final.odb $(ECO)/scrb_subch/final.gds $(call stamp,flow/gds.py)
	$(call eco_stream,scrb_top,$(ECO)/scrb_subch/views/scrb_subch.lef,scrb_subch=$(ECO)/scrb_subch/final.gds)

.PHONY: eco-subch eco-top eco-gds
eco-subch: $(ECO)/scrb_subch/final.gds $(ECO_PARTITION_VIEWS)
eco-top: $(ECO)/scrb_top/final.gds
eco-gds: eco-subch eco-top

# ============================================================================
# Spare list after the ECO
# ============================================================================

# Release 2.1's list with a column that gives each spare's use: the function
# it took in the edit list, or free
$(ECO)/%/spares.tsv: $(BUILD)/%/spares.tsv eco/%.edits
	@awk -F '\t' -v OFS='\t' 'FNR == NR { if ($$0 ~ /^use /) { split($$0, word, " +"); used[word[2]] = word[3] } next } \
	  FNR == 1 { print $$0, "use"; next } { print $$0, ($$1 in used ? used[$$1] : "free") }' eco/$*.edits $< > $@

# ============================================================================
# Own checks on the ECO'd databases
# ============================================================================

# The checks take the ECO folder as their build folder. The used spares are
# judged against the edit lists, and the four-state run takes the patched
# RTL.
ECO_CHECK_VARS = BUILD=$(ECO) ECO_EDITS_scrb_subch=eco/scrb_subch.edits ECO_EDITS_scrb_top=eco/scrb_top.edits

.PHONY: eco-checks eco-spares-bad
eco-checks: $(ECO)/scrb_subch/spares.tsv $(ECO)/scrb_top/spares.tsv
	$(MAKE) --no-print-directory -k checks $(ECO_CHECK_VARS) FOURSTATE_RTL='$(patsubst %,$(ECO_SRC)/%,$(RTL_scrb_top) $(filter-out $(RTL_scrb_top),$(RTL_scrb_subch)))'

# The partition with its edit list short of one used spare must fail, since
# that spare is then off its tie net and in no edit.
eco-spares-bad: $(ECO)/scrb_subch/spares.tsv
	@mkdir -p $(ECO)/bad
	@first=$$(awk '/^use / { print $$2; exit }' eco/scrb_subch.edits); \
	grep -v "^use   $$first " eco/scrb_subch.edits > $(ECO)/bad/scrb_subch_unlisted.edits; \
	echo "spares     eco/scrb_subch with $$first left out of the edit list (must fail)"; \
	LEVEL=scrb_subch LEVEL_DIR=$(ECO)/scrb_subch STAGE_IN=$(ECO)/scrb_subch/16_fill.odb SPARE_LIST=$(BUILD)/scrb_subch/spares.tsv \
	  ECO_EDITS=$(ECO)/bad/scrb_subch_unlisted.edits $(LAYOUT_CHECK) scripts/check_spares.tcl > $(ECO)/bad/spares.log 2>&1; \
	if grep -q "^MISS  ties: .*$$first/" $(ECO)/bad/spares.log; then \
	  echo "eco-spares-bad: PASS, $$(grep -m1 '^MISS  ties' $(ECO)/bad/spares.log | cut -c1-110)"; \
	else echo "eco-spares-bad: FAIL, the check passed a used spare that no edit names"; exit 1; fi

# ============================================================================
# Pictures of the ECO
# ============================================================================

# The pictures read the ECO'd layouts as they stand and start no layout run.
# PICTURE_RUN names the run in each title. A spare list written before the
# last change of its edit list stops the picture, and a current one can be
# given by ECO_PICTURE_SPARES_<level>.
ECO_PICTURES                  ?= $(ECO)/pictures
ECO_PICTURE_SPARES_scrb_subch ?= $(ECO)/scrb_subch/spares.tsv
ECO_PICTURE_SPARES_scrb_top   ?= $(ECO)/scrb_top/spares.tsv
ECO_PICTURE_LEFS_scrb_subch   := $(MACRO_LEFS)
ECO_PICTURE_LEFS_scrb_top     := $(ECO)/scrb_subch/views/scrb_subch.lef
ECO_PICTURE_WIDTH_scrb_subch  ?= 1600
ECO_PICTURE_WIDTH_scrb_top    ?= 2400

# $(call eco_picture,LEVEL,SPARES,PNG)
eco_picture = $(call draw,flow/picture_spare_eco.py,$(3),$(PICTURE_RUN), \
  -rd level=$(1) -rd def_file=$(ECO)/$(1)/final.def -rd release_def=$(BUILD)/$(1)/final.def \
  -rd lefs='$(ECO_PICTURE_LEFS_$(1))' -rd spares=$(2) -rd edits=eco/$(1).edits \
  -rd routed=$(ECO)/$(1)/reports/2_route_routed_nets.txt -rd trims=$(ECO)/$(1)/reports/eco_trims.txt \
  -rd width=$(ECO_PICTURE_WIDTH_$(1)))

.PHONY: eco-pictures eco-pictures-bad
eco-pictures:
	$(call eco_picture,scrb_subch,$(ECO_PICTURE_SPARES_scrb_subch),$(ECO_PICTURES)/scrb_subch_eco.png)
	$(call eco_picture,scrb_top,$(ECO_PICTURE_SPARES_scrb_top),$(ECO_PICTURES)/scrb_top_eco.png)

# The partition's spare list with its first used spare renamed to one that
# the layout lacks must stop the picture.
ECO_PICTURES_BAD = $(ECO_PICTURES)/bad

eco-pictures-bad:
	@mkdir -p $(ECO_PICTURES_BAD)
	@awk -F '\t' -v OFS='\t' 'FNR > 1 && !renamed && $$NF != "free" { $$1 = "spare_99_" substr($$1, 10); renamed = 1 } 1' \
	  $(ECO_PICTURE_SPARES_scrb_subch) > $(ECO_PICTURES_BAD)/scrb_subch_spares.tsv
	@echo "picture    eco/scrb_subch with $$(awk -F '\t' 'FNR > 1 && $$NF != "free" { print $$1; exit }' \
	  $(ECO_PICTURES_BAD)/scrb_subch_spares.tsv) in its spare list (must fail)"
	@rm -f $(ECO_PICTURES_BAD)/scrb_subch_eco.png
	-$(call eco_picture,scrb_subch,$(ECO_PICTURES_BAD)/scrb_subch_spares.tsv,$(ECO_PICTURES_BAD)/scrb_subch_eco.png)
	@if grep -q "^picture: used spare spare_99_.* is not in " $(ECO_PICTURES_BAD)/scrb_subch_eco.png.log \
	    && [ ! -e $(ECO_PICTURES_BAD)/scrb_subch_eco.png ]; then \
	  echo "eco-pictures-bad: PASS, $$(grep -m1 '^picture: used spare' $(ECO_PICTURES_BAD)/scrb_subch_eco.png.log | cut -c1-110)"; \
	else echo "eco-pictures-bad: FAIL, the picture was drawn from a spare list that names no spare of the layout"; exit 1; fi

# ============================================================================
# Bad inputs of the ECO's own checks
# ============================================================================

# The spare check, the picture and the testbench's modes of revision 3 each
# fail on an input that they must refuse.
.PHONY: eco-own-bad
eco-own-bad: $(ECO)/scrb_subch/spares.tsv $(ECO)/scrb_top/spares.tsv
	@$(MAKE) --no-print-directory eco-spares-bad eco-pictures-bad $(if $(wildcard eco/bench.mk),rev3-bad)

# ============================================================================
# Hand-off of release 2.2
# ============================================================================

# Views of both ECO'd levels read back against flat timing in every mode,
# with the bad case, the abstracts compared with release 1.2's pin for pin,
# and the spare list with each spare's use and the change list of each level
# beside the views, so that each level's manifest stays as written
.PHONY: eco-handoff
eco-handoff: $(ECO)/scrb_subch/spares.tsv $(ECO)/scrb_top/spares.tsv
	$(MAKE) --no-print-directory handoff BUILD=$(ECO)
	$(MAKE) --no-print-directory handoff-bad BUILD=$(ECO)
	$(MAKE) --no-print-directory lef-check lef-check-bad BUILD=$(ECO)
	@for level in scrb_subch scrb_top; do \
	  cp $(ECO)/$$level/spares.tsv $(ECO)/handoff/$${level}_spares.tsv || exit 1; \
	  echo "eco-handoff: $(ECO)/handoff/$${level}_spares.tsv, $$(awk -F '\t' 'NR > 1 && $$NF != "free"' $(ECO)/$$level/spares.tsv | wc -l) used"; \
	  python3 scripts/eco_changes.py --level $$level --release $(BUILD)/$$level/final.def --eco $(ECO)/$$level/final.def \
	    --edits eco/$$level.edits --out $(ECO)/handoff/$${level}_eco_changes.txt || exit 1; \
	done

