# ----------------------------------------------------------------------------
# eco.mk  Revision 3 sources, patched into the build folder
# ----------------------------------------------------------------------------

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

-include tests/stats/stats.mk
-include eco/bench.mk
