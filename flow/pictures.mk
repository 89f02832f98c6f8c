# ----------------------------------------------------------------------------
# pictures.mk  Review pictures of the routed levels
# ----------------------------------------------------------------------------

# The targets read the layouts as they stand and name no layout stage as a
# prerequisite, so that they never start a layout run. PICTURE_RUN names
# the run in each picture's title.
PICTURES             ?= $(BUILD)/pictures
PICTURE_RUN          ?=
PICTURE_TOP_DEF      ?= $(BUILD)/scrb_top/final.def
PICTURE_SUBCH_DEF    ?= $(BUILD)/scrb_subch/final.def
PICTURE_SUBCH_LEF    ?= $(BUILD)/scrb_subch/views/scrb_subch.lef
PICTURE_TOP_SPARES   ?= $(BUILD)/scrb_top/spares.tsv
PICTURE_SUBCH_SPARES ?= $(BUILD)/scrb_subch/spares.tsv
PICTURE_MACRO_LEFS   ?= $(MACRO_LEFS)
PICTURE_WIDTH        ?= 2400

CONGESTION_REPORT  ?= $(BUILD)/scrb_top/reports/congestion.rpt
CONGESTION_RUN     ?= $(PICTURE_RUN)
CONGESTION_PNG     ?= $(PICTURES)/scrb_top_congestion$(if $(CONGESTION_RUN),_$(CONGESTION_RUN)).png

.PHONY: pictures-review pictures-units pictures-strip pictures-clock pictures-congestion pictures-snapshot

pictures-review: pictures-units pictures-strip pictures-clock pictures-congestion

# $(call draw,SCRIPT,PNG,RUN,SETTINGS)
draw = @echo "picture    $(2)"; mkdir -p $(dir $(2)); \
  klayout -zz -rd out=$(2) -rd run='$(3)' $(4) -r $(1) > $(2).log 2>&1 \
  || { tail -20 $(2).log; rm -f $(2); false; }

# ============================================================================
# Cells by unit
# ============================================================================

pictures-units:
	$(call draw,flow/picture_units.py,$(PICTURES)/scrb_top_units.png,$(PICTURE_RUN), \
	  -rd level=scrb_top -rd def_file=$(PICTURE_TOP_DEF) -rd lefs='$(PICTURE_SUBCH_LEF)' \
	  -rd spares=$(PICTURE_TOP_SPARES) -rd width=$(PICTURE_WIDTH))
	$(call draw,flow/picture_units.py,$(PICTURES)/scrb_subch_units.png,$(PICTURE_RUN), \
	  -rd level=scrb_subch -rd def_file=$(PICTURE_SUBCH_DEF) -rd lefs='$(PICTURE_MACRO_LEFS)' \
	  -rd spares=$(PICTURE_SUBCH_SPARES) -rd width=1400)

pictures-strip:
	$(call draw,flow/picture_units.py,$(PICTURES)/scrb_top_strip.png,$(PICTURE_RUN), \
	  -rd level=scrb_top -rd view=strip -rd def_file=$(PICTURE_TOP_DEF) -rd lefs='$(PICTURE_SUBCH_LEF)' \
	  -rd spares=$(PICTURE_TOP_SPARES) -rd width=$(PICTURE_WIDTH))

# ============================================================================
# Clock trunk
# ============================================================================

pictures-clock:
	$(call draw,flow/picture_clock.py,$(PICTURES)/scrb_top_clock_trunk.png,$(PICTURE_RUN), \
	  -rd def_file=$(PICTURE_TOP_DEF) -rd partition_lef=$(PICTURE_SUBCH_LEF) -rd width=$(PICTURE_WIDTH))

# ============================================================================
# Global route overflow
# ============================================================================

# The map of another run's report:
#   make pictures-congestion CONGESTION_REPORT=path/congestion.rpt CONGESTION_RUN=r06
pictures-congestion:
	$(call draw,flow/picture_congestion.py,$(CONGESTION_PNG),$(CONGESTION_RUN), \
	  -rd report=$(CONGESTION_REPORT) -rd def_file=$(PICTURE_TOP_DEF) -rd partition_lef=$(PICTURE_SUBCH_LEF) \
	  -rd width=$(PICTURE_WIDTH))

# ============================================================================
# Inputs kept for a run
# ============================================================================

# Later layout runs overwrite the build's DEFs and report, so a run's inputs
# are copied here first and the pictures drawn from the copies:
#   make pictures-snapshot PICTURE_RUN=r15
#   make pictures-review PICTURE_RUN=r15 \
#     PICTURE_TOP_DEF=build/pictures/input_r15/scrb_top_final.def ...
# A run from before the spare stage has no spare list, and its pictures
# are drawn with PICTURE_TOP_SPARES= PICTURE_SUBCH_SPARES=.
PICTURE_SNAPSHOT = $(PICTURES)/input_$(PICTURE_RUN)

pictures-snapshot:
	@test -n "$(PICTURE_RUN)" || { echo "pictures-snapshot needs PICTURE_RUN"; exit 1; }
	@mkdir -p $(PICTURE_SNAPSHOT)
	@for file in $(PICTURE_TOP_DEF) $(PICTURE_SUBCH_DEF); do \
	  tail -c 64 $$file | grep -q "END DESIGN" || { echo "$$file is missing or incomplete"; exit 1; }; \
	done
	@for pair in $(PICTURE_TOP_DEF):$(PICTURE_SNAPSHOT)/scrb_top_final.def \
	    $(PICTURE_SUBCH_DEF):$(PICTURE_SNAPSHOT)/scrb_subch_final.def \
	    $(PICTURE_SUBCH_LEF):$(PICTURE_SNAPSHOT)/scrb_subch.lef \
	    $(PICTURE_TOP_SPARES):$(PICTURE_SNAPSHOT)/scrb_top_spares.tsv \
	    $(PICTURE_SUBCH_SPARES):$(PICTURE_SNAPSHOT)/scrb_subch_spares.tsv \
	    $(CONGESTION_REPORT):$(PICTURES)/congestion_$(PICTURE_RUN).rpt; do \
	  echo "copy       $${pair#*:}"; cp $${pair%%:*} $${pair#*:} && cmp -s $${pair%%:*} $${pair#*:} \
	    || { echo "$${pair%%:*} changed while it was copied"; exit 1; }; \
	done
