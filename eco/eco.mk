# ----------------------------------------------------------------------------
# eco.mk  Release 2.2 metal-only ECO of both levels
# ----------------------------------------------------------------------------

ECO      := $(BUILD)/eco
ECO_SRC  := $(ECO)/src

# The synthesis reader takes no path through a link, and build/ may be one.
ECO_SRC_REAL = $(realpath $(ECO_SRC))

# ============================================================================
# Patched sources
# ============================================================================

# A copy of the released RTL, testbench, model and documents with the
# patches applied. The released files stay as they are.
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch eco/doc.patch)
ECO_SOURCES := $(wildcard rtl/*/*.sv tb/*.sv model/*.sv doc/*.rst)

$(ECO_SRC)/applied: $(call stamp,$(ECO_SOURCES) $(ECO_PATCHES))
	@echo "patch      $(ECO_PATCHES) -> $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model doc $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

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
-include tests/stats/stats.mk
