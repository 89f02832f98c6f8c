# ----------------------------------------------------------------------------
# eco.mk  Release 1.2 ECO on the routed top of release 1.1
# ----------------------------------------------------------------------------

include tools/eco_tools.mk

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

# ============================================================================
# Patch of the routed top
# ============================================================================

# The ECO starts from release 1.1's routed top, which make rebuilds with the
# frozen scripts.
ECO_START  := $(BUILD)/scrb_top/16_fill.odb
ECO_LIBS   := $(filter-out %fakeram7_64x256.lib %fakeram7_64x21.lib %fakeram7_256x32.lib,$(SYNTH_CELL_LIBS))

eco_env = LEVEL=scrb_top LEVEL_DIR=$(ECO_TOP) SDC=$(SDC_scrb_top) NETLIST=$(ECO_TOP)/synth.v

# $(call eco_layout,SCRIPT,LOG,VARIABLES)
define eco_layout
	@echo "layout     $(1) -> $(2)"
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	@ln -sfn ../scrb_subch $(ECO)/scrb_subch
	@$(eco_env) $(3) $(LAYOUT_CHECK) $(1) > $(2) 2>&1 || { tail -20 $(2); false; }
	@tools/log_check.sh $(2)
endef

$(ECO_TOP)/old.dump: $(ECO_START) $(call stamp,flow/eco_dump.tcl)
	$(call eco_layout,flow/eco_dump.tcl,$(ECO_TOP)/logs/dump_old.log,STAGE_IN=$< DUMP_OUT=$@)

$(ECO_TOP)/new.dump: $(ECO_TOP)/synth.v $(call stamp,flow/eco_dump.tcl)
	$(call eco_layout,flow/eco_dump.tcl,$(ECO_TOP)/logs/dump_new.log,STAGE_IN= DUMP_OUT=$@)

$(ECO_TOP)/patch.tcl: $(ECO_TOP)/old.dump $(ECO_TOP)/new.dump $(call stamp,scripts/eco_patch.py eco/registers.txt)
	@echo "patch      $@"
	@python3 scripts/eco_patch.py --old $(ECO_TOP)/old.dump --new $(ECO_TOP)/new.dump \
	  --registers eco/registers.txt --libs $(ECO_LIBS) --tcl $@ --report $(ECO_TOP)/patch.json \
	  > $(ECO_TOP)/logs/patch.log 2>&1 || { tail -20 $(ECO_TOP)/logs/patch.log; false; }
	@tail -1 $(ECO_TOP)/logs/patch.log

ECO_STAGE_DEPS := $(call stamp,flow/open.tcl flow/rules.tcl flow/scrb_top.tcl $(SDC_scrb_top) $(LAYOUT_HOOKS) $(ECO_HOOKS))
ECO_ROUTE_DEPS := $(call stamp,flow/eco_route.tcl flow/eco_route_nets.tcl flow/eco_read.tcl scripts/def_splice.py)

$(ECO_TOP)/1_patch.odb: $(ECO_TOP)/patch.tcl $(ECO_START) $(call stamp,flow/eco_patch.tcl) $(ECO_STAGE_DEPS)
	$(call eco_layout,flow/eco_patch.tcl,$(ECO_TOP)/logs/1_patch.log,STAGE_IN=$(ECO_START) STAGE_OUT=$@ ECO_PATCH=$<)

# $(call eco_route,IN_ODB,NETS,CELLS,NAME): the changed nets routed in a
# session of their own and spliced back into the layout
define eco_route
	$(call eco_layout,flow/eco_route.tcl,$(ECO_TOP)/logs/$(4)_clear.log,STAGE_IN=$(1) NETS_IN=$(2) DEF_OUT=$(ECO_TOP)/$(4)_cleared.def)
	$(call eco_layout,flow/eco_route_nets.tcl,$(ECO_TOP)/logs/$(4)_nets.log,DEF_IN=$(ECO_TOP)/$(4)_cleared.def CELLS_IN=$(3) NETS_OUT=$(ECO_TOP)/reports/$(4)_routed_nets.txt DEF_OUT=$(ECO_TOP)/$(4)_nets.def)
	@python3 scripts/def_splice.py --base $(ECO_TOP)/$(4)_cleared.def --routed $(ECO_TOP)/$(4)_nets.def \
	  --nets $(ECO_TOP)/reports/$(4)_routed_nets.txt --out $(ECO_TOP)/$(4).def > $(ECO_TOP)/logs/$(4)_splice.log
	$(call eco_layout,flow/eco_read.tcl,$(ECO_TOP)/logs/$(4)_read.log,STAGE_IN= DEF_IN=$(ECO_TOP)/$(4).def STAGE_OUT=$(ECO_TOP)/$(4).odb)
endef

$(ECO_TOP)/2_route.odb: $(ECO_TOP)/1_patch.odb $(ECO_ROUTE_DEPS) $(ECO_STAGE_DEPS)
	$(call eco_route,$<,$(ECO_TOP)/reports/eco_nets.txt,$(ECO_TOP)/reports/eco_cells.txt,2_route)

$(ECO_TOP)/3_repair.odb: $(ECO_TOP)/2_route.odb $(call stamp,flow/eco_repair.tcl) $(ECO_STAGE_DEPS)
	$(call eco_layout,flow/eco_repair.tcl,$(ECO_TOP)/logs/3_repair.log,STAGE_IN=$< STAGE_OUT=$@ \
	  CELLS_IN=$(ECO_TOP)/reports/eco_cells.txt NETS_IN=$(ECO_TOP)/reports/eco_nets.txt \
	  CELLS_OUT=$(ECO_TOP)/reports/repair_cells.txt NETS_OUT=$(ECO_TOP)/reports/repair_nets.txt)

$(ECO_TOP)/4_route.odb: $(ECO_TOP)/3_repair.odb $(ECO_ROUTE_DEPS) $(ECO_STAGE_DEPS)
	$(call eco_route,$<,$(ECO_TOP)/reports/repair_nets.txt,$(ECO_TOP)/reports/repair_cells.txt,4_route)

# Fillers and the final views, with the release's own script. The checks
# and the hand-off take a level's last stage by the release's name.
$(ECO_TOP)/5_fill.odb: $(ECO_TOP)/4_route.odb $(call stamp,flow/fill.tcl) $(ECO_STAGE_DEPS)
	$(call eco_layout,flow/fill.tcl,$(ECO_TOP)/logs/5_fill.log,STAGE_IN=$< STAGE_OUT=$@)
	@ln -sfn 5_fill.odb $(ECO_TOP)/16_fill.odb

$(ECO_TOP)/final.gds: $(ECO_TOP)/5_fill.odb $(BUILD)/scrb_subch/final.gds $(call stamp,flow/gds.py)
	@echo "gds        eco/scrb_top"
	@klayout -zz -r flow/gds.py -rd def_file=$(ECO_TOP)/final.def -rd out=$@ \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs='$(KIT_LEFS) $(abspath $(BUILD)/scrb_subch/views/scrb_subch.lef)' \
	  -rd cell_gds='$(KIT_GDS)' -rd blocks='scrb_subch=$(BUILD)/scrb_subch/final.gds' -rd empty_allowed='fakeram7_*' \
	  > $(ECO_TOP)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_TOP)/logs/6_gds.log; false; }

.PHONY: eco eco-gds
eco: $(ECO_TOP)/5_fill.odb
eco-gds: $(ECO_TOP)/final.gds

# ============================================================================
# Own checks and sign-off of the ECO'd top
# ============================================================================

# The checks take the ECO folder as their build folder, where the partition
# is the release's own by a link, and the patched RTL for the four-state run.
ECO_FOURSTATE_RTL = $(filter %_pkg.sv,$(ECO_ALL_RTL)) $(filter-out %_pkg.sv,$(ECO_ALL_RTL))
ECO_ALL_RTL = $(wildcard rtl/common/*.sv rtl/subch/*.sv) $(patsubst %,$(ECO_SRC)/%,$(wildcard rtl/top/*.sv))

.PHONY: eco-checks
eco-checks: $(ECO_SRC)/applied
	@ln -sfn ../scrb_subch $(ECO)/scrb_subch
	$(MAKE) --no-print-directory -k checks BUILD=$(ECO) FOURSTATE_RTL='$(ECO_FOURSTATE_RTL)'

# ============================================================================
# Bad input of the patch
# ============================================================================

# The patch must stop when a register of the patched netlist is matched by
# no register of the layout and is not listed as added.
.PHONY: eco-bad
eco-bad: $(ECO_TOP)/old.dump $(ECO_TOP)/new.dump
	@mkdir -p $(ECO)/bad
	@grep -v 'pass_done\[5\]' eco/registers.txt > $(ECO)/bad/registers_unlisted.txt
	@echo "patch      with u_regfile.pass_done[5] left out of the list (must stop)"
	@if python3 scripts/eco_patch.py --old $(ECO_TOP)/old.dump --new $(ECO_TOP)/new.dump \
	     --registers $(ECO)/bad/registers_unlisted.txt --libs $(ECO_LIBS) \
	     --tcl $(ECO)/bad/patch.tcl --report $(ECO)/bad/patch.json > $(ECO)/bad/patch.log 2>&1; then \
	  echo "eco-bad: the patch went on with an unmatched register"; exit 1; fi
	@grep -q 'left unmatched: u_regfile.pass_done\[5\]' $(ECO)/bad/patch.log \
	  || { cat $(ECO)/bad/patch.log; echo "eco-bad: the patch stopped for another reason"; exit 1; }
	@echo "eco-bad: $$(tail -1 $(ECO)/bad/patch.log)"

# ============================================================================
# Walker paths before and after
# ============================================================================

.PHONY: eco-walker-paths
eco-walker-paths:
	@mkdir -p $(ECO)/reports
	@for side in release eco; do \
	  dir=$(BUILD)/scrb_top; [ $$side = eco ] && dir=$(ECO_TOP); \
	  LEVEL=scrb_top LEVEL_DIR=$$dir STAGE_IN=$$dir/16_fill.odb SDC=$(SDC_scrb_top) \
	    PATH_REPORT=$(ECO)/reports/walker_paths_$$side.txt $(LAYOUT_CHECK) scripts/walker_paths.tcl \
	    > $(ECO)/reports/walker_paths_$$side.log 2>&1 || { tail -5 $(ECO)/reports/walker_paths_$$side.log; exit 1; }; \
	  echo "== $$side"; cat $(ECO)/reports/walker_paths_$$side.txt; \
	done

# ============================================================================
# Abstract of the ECO'd top
# ============================================================================

# The ECO'd top's abstract must equal the release's pin for pin, and the
# comparison must fail on a copy with one supply strap widened.
.PHONY: eco-lef
eco-lef:
	@python3 scripts/lef_compare.py $(ECO)/handoff/scrb_top/scrb_top.lef $(BUILD)/handoff/scrb_top/scrb_top.lef
	@mkdir -p $(ECO)/bad
	@sed '0,/RECT  654.2 0.261 655.8 135.279/s//RECT  654.2 0.261 655.9 135.279/' \
	  $(ECO)/handoff/scrb_top/scrb_top.lef > $(ECO)/bad/scrb_top_widened.lef
	@if python3 scripts/lef_compare.py $(ECO)/bad/scrb_top_widened.lef $(BUILD)/handoff/scrb_top/scrb_top.lef \
	     > $(ECO)/bad/lef.log; then echo "eco-lef: the comparison passed a changed abstract"; exit 1; fi
	@echo "eco-lef: the widened copy fails: $$(cat $(ECO)/bad/lef.log)"

# ============================================================================
# Picture of the ECO'd top
# ============================================================================

.PHONY: eco-picture
eco-picture:
	$(call draw,flow/picture_eco.py,$(ECO)/pictures/scrb_top_eco.png,$(PICTURE_RUN), \
	  -rd def_file=$(ECO_TOP)/final.def -rd lefs='$(PICTURE_SUBCH_LEF)' -rd width=$(PICTURE_WIDTH) \
	  -rd cells='$(ECO_TOP)/reports/eco_cells.txt $(ECO_TOP)/reports/repair_cells.txt' \
	  -rd removed=$(ECO_TOP)/reports/eco_removed.txt -rd start_def=$(BUILD)/scrb_top/final.def)

# ============================================================================
# Bad inputs of the pass-completion checks
# ============================================================================

# Each mode of +pass_done_bad makes the testbench expect something that the
# specification rules out, and each run must end in BENCH FAIL.
ECO_BAD         := $(ECO)/bad
ECO_BENCH_FILES := $(patsubst %,$(ECO_SRC)/%,model/scrb_ref_pkg.sv tb/scrb_tb_pkg.sv tb/scrb_tb.sv tb/scrb_tb_axi.sv tb/scrb_tb_mc.sv)

.PHONY: pass-done-bad
pass-done-bad: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BAD)
	@$(call file_list,$(ECO_FOURSTATE_RTL) $(MACRO_MODELS) $(KIT_MODELS) $(ECO_BENCH_FILES),$(ECO_BAD)/pass_done.f)
	@for mode in 1 2 3 4 5 6 7; do \
	  test=pass_done; [ $$mode -eq 4 ] && test=pass_resets; \
	  $(call check_sim,$(ECO_BAD)/pass_done.f,scrb_tb,$(ECO_BAD)/pass_done_$$mode.log,+test=$$test +pass_done_bad=$$mode); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(ECO_BAD)/pass_done_$$mode.log | tail -1); \
	  if [ "$$verdict" != "BENCH FAIL" ]; then \
	    echo "pass-done-bad: mode $$mode ended with '$${verdict:-no verdict}', see $(ECO_BAD)/pass_done_$$mode.log"; exit 1; fi; \
	  echo "pass-done-bad: mode $$mode fails as it must: $$(grep -Em1 '^ERROR' $(ECO_BAD)/pass_done_$$mode.log | cut -c1-100)"; \
	done

# ============================================================================
# Hand-off of release 1.2
# ============================================================================

# Views of release 1.1 and of the ECO'd top, each with its read-back, the
# abstracts compared, and the new chain order beside the ECO'd views.
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff BUILD=$(ECO)
	@cp $(ECO_TOP)/reports/scan_chain_order.txt $(ECO)/handoff/scrb_top_scan_chains.txt
	@$(MAKE) --no-print-directory eco-lef

# ============================================================================
# Skew before detailed routing
# ============================================================================

# The skew check on the patched top before its changed nets are routed, on
# the release's extracted wires, which placement estimates of the routed
# tree would misjudge
.PHONY: eco-skew-before-route
eco-skew-before-route: $(ECO_TOP)/1_patch.odb
	$(MAKE) --no-print-directory checks-skew BUILD=$(ECO) CHECKS=$(ECO)/checks_patch \
	  CHECK_DB_scrb_top=$(ECO_TOP)/1_patch.odb FLAT_TOP_SPEF=$(ECO_TOP)/1_patch.spef
