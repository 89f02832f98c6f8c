# ----------------------------------------------------------------------------
# eco.mk  Release 1.2 ECO on the routed top of release 1.1
# ----------------------------------------------------------------------------

ECO      := $(BUILD)/eco
ECO_SRC  := $(ECO)/src
ECO_TOP  := $(ECO)/scrb_top

ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)

# ============================================================================
# Patched sources
# ============================================================================

# A copy of the frozen RTL, testbench and model with the patches applied.
# The frozen files stay as they are.
ECO_SOURCES := $(wildcard rtl/*/*.sv tb/*.sv model/*.sv)

$(ECO_SRC)/applied: $(call stamp,$(ECO_SOURCES) $(ECO_PATCHES))
	@echo "patch      $(ECO_PATCHES) -> $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

ECO_RTL = $(patsubst %,$(ECO_SRC)/%,$(RTL_scrb_top))

$(ECO_TOP)/synth.v: $(ECO_SRC)/applied $(call stamp,$(SDC_scrb_top) $(SYNTH_SCRIPT) tools/tools.mk)
	$(call synth,scrb_top,$(ECO_RTL),$(SDC_scrb_top),$(BOXES_scrb_top),$(MACRO_LIBS),$(ECO_TOP)/synth,$(ECO_TOP)/logs/1_synth.log,$(PLANNED_scrb_top))
	@cp $(ECO_TOP)/synth/scrb_top.v $@

.PHONY: eco-synth
eco-synth: $(ECO_TOP)/synth.v
