# ----------------------------------------------------------------------------
# Makefile  Friarbird-SCRB build, layout and checks
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
FLOW_HOME  ?= /opt/orfs/flow
BUILD      := build
export FLOW_HOME

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
.PHONY: help FORCE

# Revision 3 is rtl/ with eco/rtl.patch applied to a copy in the build
# folder (eco/eco.mk), and that copy is what the layout synthesizes, so a
# change to the other patches leaves the layout alone. The synthesis reader
# takes no path through a link, and build/ may be one.
ECO          := $(BUILD)/eco
ECO_SRC      := $(ECO)/src
ECO_SRC_REAL  = $(realpath $(ECO_SRC))
src_paths     = $(patsubst %,$(ECO_SRC_REAL)/%,$(1))

include tools/tools.mk
-include murphi/model.mk
include scripts/checks.mk
-include flow/handoff.mk
-include flow/pictures.mk
include tests/lockstep/lockstep.mk
include tools/retime.mk
include tests/induct/induct.mk
include tests/seqeq/seqeq.mk
-include tests/ready/ready.mk

help:
	@echo "make synth        synthesis of both levels"
	@echo "make subch        partition through detailed placement"
	@echo "make top          top through detailed placement"
	@echo "make equiv        partition layout netlist against its RTL"
	@echo "make check        floorplan and scan check of both levels"
	@echo "make subch-gds    partition routed, filled and streamed"
	@echo "make top-gds      top routed on the routed partition's views"
	@echo "make gds          both levels to GDS, partition first"
	@echo "make signoff      full sign-off runs of both levels"
	@echo "make ci           partition flow, equivalence and checks"

# ============================================================================
# Content stamps
# ============================================================================

# A stamp changes only when the content of its file does, so a fresh checkout
# with new dates redoes nothing.
$(BUILD)/md5/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum < $* | cmp -s - $@ 2>/dev/null || md5sum < $* > $@

stamp = $(patsubst %,$(BUILD)/md5/%.md5,$(1))

# ============================================================================
# Sources by level
# ============================================================================

rtl_order = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))

RTL_scrb_subch ?= $(call rtl_order,$(wildcard rtl/common/*.sv rtl/subch/*.sv))
# The top reads the partition only for its ports.
RTL_scrb_top   ?= $(call rtl_order,$(wildcard rtl/common/*.sv rtl/subch/*_pkg.sv rtl/subch/scrb_subch.sv rtl/top/*.sv))

SDC_scrb_subch ?= constraints/scrb_subch_func.sdc
SDC_scrb_top   ?= constraints/scrb_top_func.sdc

BOXES_scrb_subch := fakeram7_64x256 fakeram7_64x21 fakeram7_256x32
BOXES_scrb_top   := fakeram7_64x256 fakeram7_64x21 fakeram7_256x32 scrb_subch

# Planned cell counts of the specification
PLANNED_scrb_subch := 22000
PLANNED_scrb_top   := 13000

MACRO_LIBS := $(KIT_LIB)/fakeram7_64x256.lib $(KIT_LIB)/fakeram7_64x21.lib \
              $(KIT_LIB)/fakeram7_256x32.lib

# ============================================================================
# Synthesis
# ============================================================================

define synth_rules
$(BUILD)/$(1)/synth.v: $(call stamp,$(RTL_$(1)) eco/rtl.patch $(SDC_$(1)) $(SYNTH_SCRIPT) tools/tools.mk) | $(ECO_SRC)/applied
	$$(call synth,$(1),$$(call src_paths,$(RTL_$(1))),$(SDC_$(1)),$(BOXES_$(1)),$(MACRO_LIBS),$(BUILD)/$(1)/synth,$(BUILD)/$(1)/logs/1_synth.log,$(PLANNED_$(1)))
	@cp $(BUILD)/$(1)/synth/$(1).v $$@
endef
$(foreach level,scrb_subch scrb_top,$(eval $(call synth_rules,$(level))))

.PHONY: synth
synth: $(BUILD)/scrb_subch/synth.v $(BUILD)/scrb_top/synth.v

# ============================================================================
# Layout stages
# ============================================================================

STAGES := 2_floorplan 3_rules 4_macros 5_pins 6_taps 7_pdn 8_scan 9_place 9_spares 10_stitch \
          11_detail 12_cts 13_groute 14_droute 15_eco 16_fill

script_2_floorplan := flow/floorplan.tcl
script_3_rules     := flow/rules.tcl
script_4_macros    := flow/macros.tcl
script_5_pins      := flow/pins.tcl
script_6_taps      := flow/taps.tcl
script_7_pdn       := flow/pdn.tcl
script_8_scan      := flow/scan_swap.tcl
script_9_place     := flow/place_global.tcl
script_9_spares    := flow/spares.tcl
script_10_stitch   := flow/scan_stitch.tcl
script_11_detail   := flow/place_detail.tcl
script_12_cts      := flow/clock_tree.tcl
script_13_groute   := flow/route_global.tcl
script_14_droute   := flow/route_detail.tcl
script_15_eco      := flow/eco.tcl
script_16_fill     := flow/fill.tcl

extra_5_pins       := flow/pins/south_order.txt
extra_9_place      := flow/rules.tcl
extra_9_spares     := flow/spare_list.tcl
extra_11_detail    := flow/rules.tcl
extra_12_cts        = flow/rules.tcl flow/spare_list.tcl $(LAYOUT_HOOKS) constraints/$(1)_shift.sdc constraints/$(1)_capture.sdc
extra_13_groute    := flow/rules.tcl flow/spare_list.tcl $(LAYOUT_HOOKS)
extra_14_droute    := flow/rules.tcl flow/spare_list.tcl $(LAYOUT_HOOKS)
extra_15_eco        = flow/rules.tcl flow/spare_list.tcl $(LAYOUT_HOOKS) constraints/$(1)_shift.sdc constraints/$(1)_capture.sdc
extra_16_fill      := $(LAYOUT_HOOKS)

# $(call stage_rules,LEVEL,STAGE,INPUT)
define stage_rules
$(BUILD)/$(1)/$(2).odb: export LEVEL     := $(1)
$(BUILD)/$(1)/$(2).odb: export LEVEL_DIR := $(BUILD)/$(1)
$(BUILD)/$(1)/$(2).odb: export SDC       := $(SDC_$(1))
$(BUILD)/$(1)/$(2).odb: export NETLIST   := $(BUILD)/$(1)/synth.v
$(BUILD)/$(1)/$(2).odb: export STAGE_IN  := $(filter %.odb,$(3))
$(BUILD)/$(1)/$(2).odb: export STAGE_OUT := $(BUILD)/$(1)/$(2).odb
$(BUILD)/$(1)/$(2).odb: $(3) $(call stamp,$(script_$(2)) $(call extra_$(2),$(1)) flow/open.tcl flow/$(1).tcl $(SDC_$(1)))
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$(call layout,$(script_$(2)),$(BUILD)/$(1)/logs/$(2).log)
endef

define level_rules
$(call stage_rules,$(1),2_floorplan,$(BUILD)/$(1)/synth.v $(2))
$(call stage_rules,$(1),3_rules,$(BUILD)/$(1)/2_floorplan.odb)
$(call stage_rules,$(1),4_macros,$(BUILD)/$(1)/3_rules.odb)
$(call stage_rules,$(1),5_pins,$(BUILD)/$(1)/4_macros.odb)
$(call stage_rules,$(1),6_taps,$(BUILD)/$(1)/5_pins.odb)
$(call stage_rules,$(1),7_pdn,$(BUILD)/$(1)/6_taps.odb)
$(call stage_rules,$(1),8_scan,$(BUILD)/$(1)/7_pdn.odb)
$(call stage_rules,$(1),9_place,$(BUILD)/$(1)/8_scan.odb)
$(call stage_rules,$(1),9_spares,$(BUILD)/$(1)/9_place.odb)
$(call stage_rules,$(1),10_stitch,$(BUILD)/$(1)/9_spares.odb)
$(call stage_rules,$(1),11_detail,$(BUILD)/$(1)/10_stitch.odb)
$(call stage_rules,$(1),12_cts,$(BUILD)/$(1)/11_detail.odb)
$(call stage_rules,$(1),13_groute,$(BUILD)/$(1)/12_cts.odb)
$(call stage_rules,$(1),14_droute,$(BUILD)/$(1)/13_groute.odb)
$(call stage_rules,$(1),15_eco,$(BUILD)/$(1)/14_droute.odb)
$(call stage_rules,$(1),16_fill,$(BUILD)/$(1)/15_eco.odb)
endef

PARTITION_VIEWS := $(BUILD)/scrb_subch/views/scrb_subch.lef \
                   $(patsubst %,$(BUILD)/scrb_subch/views/scrb_subch_%.lib,SS TT FF) \
                   $(patsubst %,$(BUILD)/scrb_subch/views/scrb_subch_%.mean,SS TT FF)

$(eval $(call level_rules,scrb_subch,))
$(eval $(call level_rules,scrb_top,$(PARTITION_VIEWS)))

# Abstract and timing views of the partition for the top, one corner a session.
# They come from the routed partition once it exists, else from its placement,
# which lets the top's placement start early.
PARTITION_DB := $(if $(wildcard $(BUILD)/scrb_subch/final.odb),$(BUILD)/scrb_subch/16_fill.odb,$(BUILD)/scrb_subch/11_detail.odb)

$(PARTITION_VIEWS) &: $(PARTITION_DB) $(call stamp,flow/views.tcl flow/scrb_subch.tcl $(SDC_scrb_subch))
	@mkdir -p $(BUILD)/scrb_subch/views
	@for corner in SS TT FF; do \
	  echo "views      scrb_subch $$corner"; \
	  LEVEL=scrb_subch LEVEL_DIR=$(BUILD)/scrb_subch STAGE_IN=$< VIEW_CORNER=$$corner \
	  $(LAYOUT_CHECK) flow/views.tcl > $(BUILD)/scrb_subch/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/scrb_subch/logs/views_$$corner.log; exit 1; }; \
	done

.PHONY: subch top
subch: $(BUILD)/scrb_subch/11_detail.odb
top: $(BUILD)/scrb_top/11_detail.odb

# ============================================================================
# GDS
# ============================================================================

PLATFORM     := $(FLOW_HOME)/platforms/asap7
KIT_LEFS     := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(patsubst %,$(PLATFORM)/lef/asap7sc7p5t_28_%_1x_220121a.lef,L R SL)
KIT_GDS      := $(patsubst %,$(PLATFORM)/gds/asap7sc7p5t_28_%_220121a.gds,L R SL)
MACRO_LEFS   := $(patsubst %,$(PLATFORM)/lef/%.lef,fakeram7_64x256 fakeram7_64x21 fakeram7_256x32)

# The SRAMs have no layout in the kit and stay empty cells.
# $(call stream,LEVEL,LEFS,BLOCKS)
define stream
	@echo "gds        $(1)"
	@klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/$(1)/final.def -rd out=$(BUILD)/$(1)/final.gds \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs='$(KIT_LEFS) $(abspath $(2))' -rd cell_gds='$(KIT_GDS)' \
	  -rd blocks='$(3)' -rd empty_allowed='fakeram7_*' > $(BUILD)/$(1)/logs/17_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/17_gds.log; false; }
endef

$(BUILD)/scrb_subch/final.gds: $(BUILD)/scrb_subch/16_fill.odb $(call stamp,flow/gds.py)
	$(call stream,scrb_subch,$(MACRO_LEFS),)

$(BUILD)/scrb_top/final.gds: $(BUILD)/scrb_top/16_fill.odb $(BUILD)/scrb_subch/final.gds $(call stamp,flow/gds.py)
	$(call stream,scrb_top,$(BUILD)/scrb_subch/views/scrb_subch.lef,scrb_subch=$(BUILD)/scrb_subch/final.gds)

# The top is made in a second call, so that its views come from the routed
# partition.
.PHONY: subch-gds top-gds gds
subch-gds: $(BUILD)/scrb_subch/final.gds
top-gds: $(BUILD)/scrb_top/final.gds
gds:
	$(MAKE) subch-gds
	$(MAKE) top-gds

# ============================================================================
# Equivalence
# ============================================================================

# The netlist after global placement and scan stitching, with scan_en held
# low and scan_out taken off both sides
.PHONY: equiv
equiv: $(BUILD)/scrb_subch/equiv/passed

$(BUILD)/scrb_subch/equiv/passed: $(BUILD)/scrb_subch/10_stitch.odb $(call stamp,$(EQUIV_JOB) tools/drop_port.py)
	$(call equiv,scrb_subch,$(call src_paths,$(RTL_scrb_subch)),$(BUILD)/scrb_subch/10_stitch.v,$(BUILD)/scrb_subch/synth/stages,$(MACRO_LIBS),$(BUILD)/scrb_subch/equiv)
	@touch $@

# ============================================================================
# Checks
# ============================================================================

check_floorplan = @echo "check      $(1) $(2)"; LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) STAGE_IN=$(2) \
	SETTINGS=$(3) $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $(BUILD)/$(1)/reports/check_$(notdir $(basename $(2))).rpt 2>&1; \
	status=$$?; grep -E '^(MISS|check_floorplan)' $(BUILD)/$(1)/reports/check_$(notdir $(basename $(2))).rpt; exit $$status

.PHONY: check check-subch check-top
check: check-subch check-top

# The scan checkpoint gives the starting utilization, the placed design the
# chains and the padding.
check-subch: $(BUILD)/scrb_subch/8_scan.odb $(BUILD)/scrb_subch/11_detail.odb
	$(call check_floorplan,scrb_subch,$(word 1,$^),flow/scrb_subch.tcl)
	$(call check_floorplan,scrb_subch,$(word 2,$^),flow/scrb_subch.tcl)

check-top: $(BUILD)/scrb_top/8_scan.odb $(BUILD)/scrb_top/11_detail.odb
	$(call check_floorplan,scrb_top,$(word 1,$^),flow/scrb_top.tcl)
	$(call check_floorplan,scrb_top,$(word 2,$^),flow/scrb_top.tcl)

# ============================================================================
# Bad-input check
# ============================================================================

# The floorplan check must fail on a settings copy that asks for 70%
# starting utilization, so a check that passes everything is caught.
.PHONY: check-bad
check-bad: $(BUILD)/scrb_subch/8_scan.odb
	@echo "check      scrb_subch with tests/cases/scrb_subch_util70.tcl (must fail)"
	@LEVEL=scrb_subch LEVEL_DIR=$(BUILD)/scrb_subch STAGE_IN=$< SETTINGS=tests/cases/scrb_subch_util70.tcl \
	  $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $(BUILD)/scrb_subch/reports/check_bad.rpt 2>&1; \
	status=$$?; grep -E '^MISS' $(BUILD)/scrb_subch/reports/check_bad.rpt; \
	if [ $$status -eq 0 ]; then echo "check-bad: the floorplan check passed a bad input"; exit 1; fi; \
	grep -Eq '^MISS +settings: utilization 0.70' $(BUILD)/scrb_subch/reports/check_bad.rpt

# ============================================================================
# Sign-off command
# ============================================================================

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_ARGS ?=

# $(call signoff_only,LEVEL,CHECKS,OUT_NAME)
signoff_only = $(SIGNOFF) run signoff/$(1).toml --only $(2) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(1).$(3)

.PHONY: signoff signoff-bench signoff-mutants signoff-early signoff-early-subch signoff-early-top

# Release 2.2's four configurations: both levels at 909 ps, then the same
# databases as the 1.0 GHz part. The partition's runs come first, because
# each top run names the partition's run of its own clock.
SIGNOFF_CONFIGS := scrb_subch_1100 scrb_top_1100 scrb_subch scrb_top

# One whole run at a time: an ASAP7 run takes up to 36 GB.
# Every configuration and every own check runs, whatever an earlier one
# found, and the target fails at the end if any of them did.
signoff: gds
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) checks-bad || status=1; \
	$(MAKE) rev3-bad || status=1; \
	$(MAKE) ready-check || status=1; \
	$(MAKE) ready-check-bad || status=1; \
	$(MAKE) eco-lockstep || status=1; \
	$(MAKE) retime-induct || status=1; \
	$(MAKE) retime-induct-bad || status=1; \
	$(MAKE) stats-unit || status=1; \
	$(MAKE) stats-unit-bad || status=1; \
	exit $$status

signoff-bench:
	$(call signoff_only,scrb_subch_1100,lock$(comma)design$(comma)bench$(comma)coverage,bench)
	$(call signoff_only,scrb_top_1100,lock$(comma)design$(comma)bench$(comma)coverage,bench)

signoff-mutants:
	$(call signoff_only,scrb_subch_1100,mutants,mutants)
	$(call signoff_only,scrb_top_1100,mutants,mutants)

signoff-early: signoff-early-subch signoff-early-top

signoff-early-subch: $(BUILD)/scrb_subch/11_detail.odb
	$(SIGNOFF) run signoff/scrb_subch_1100.toml --early $(BUILD)/scrb_subch/11_detail.def -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/scrb_subch_1100.early

signoff-early-top: $(BUILD)/scrb_top/11_detail.odb
	$(SIGNOFF) run signoff/scrb_top_1100.toml --early $(BUILD)/scrb_top/11_detail.def -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/scrb_top_1100.early

# ============================================================================
# Pictures
# ============================================================================

# $(call picture,DEF,LEFS,PNG)
picture = @echo "picture    $(3)"; mkdir -p $(dir $(3)); QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_LEFS='$(2)' \
	PICTURE_RESOLUTION=$(4) PICTURE_OUT=$(3) openroad -exit -no_init -no_splash flow/picture.tcl > $(3).log 2>&1 \
	|| { tail -20 $(3).log; false; }

.PHONY: pictures
pictures: $(BUILD)/scrb_subch/11_detail.odb $(BUILD)/scrb_top/11_detail.odb
	$(call picture,$(BUILD)/scrb_subch/11_detail.def,$(MACRO_LEFS),$(BUILD)/pictures/scrb_subch_placed.png,0.2)
	$(call picture,$(BUILD)/scrb_top/11_detail.def,$(BUILD)/scrb_subch/views/scrb_subch.lef,$(BUILD)/pictures/scrb_top_placed.png,0.6)

.PHONY: pictures-routed
pictures-routed: $(BUILD)/scrb_subch/16_fill.odb $(BUILD)/scrb_top/16_fill.odb
	$(call picture,$(BUILD)/scrb_subch/final.def,$(MACRO_LEFS),$(BUILD)/pictures/scrb_subch_routed.png,0.2)
	$(call picture,$(BUILD)/scrb_top/final.def,$(BUILD)/scrb_subch/views/scrb_subch.lef,$(BUILD)/pictures/scrb_top_routed.png,0.6)

# ============================================================================
# Continuous integration
# ============================================================================

# The sign-off command's bench and mutant runs of the grade go side by side
# with the layout of both levels through placement (the top on the placed
# partition's views), the early run of each, equivalence, the retiming
# proofs, the lockstep comparison, the revision 3 testbench's new runs and
# the partition readies' check, with their bad inputs, each at four threads.
.PHONY: ci ci-verify ci-verify-subch ci-verify-top ci-layout
ci:
	@mkdir -p $(BUILD)/signoff
	@$(MAKE) --no-print-directory eco-src
	@$(MAKE) --no-print-directory ci-verify-subch > $(BUILD)/ci_verify_subch.log 2>&1 & subch=$$!; \
	$(MAKE) --no-print-directory ci-verify-top > $(BUILD)/ci_verify_top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory ci-layout; status=$$?; \
	wait $$subch || status=1; wait $$top || status=1; \
	cat $(BUILD)/ci_verify_subch.log $(BUILD)/ci_verify_top.log; exit $$status

ci-verify: ci-verify-subch ci-verify-top

# Each level's bench and mutants in a chain of its own, so that the top's
# mutants, the longest part, start with the layout.
ci-verify-subch:
	$(call signoff_only,scrb_subch_1100,lock$(comma)design$(comma)bench$(comma)coverage,bench)
	$(call signoff_only,scrb_subch_1100,mutants,mutants)

ci-verify-top:
	$(call signoff_only,scrb_top_1100,mutants,mutants)
	$(call signoff_only,scrb_top_1100,lock$(comma)design$(comma)bench$(comma)coverage,bench)

ci-layout: subch equiv check-subch check-bad signoff-early-subch top check-top signoff-early-top eco-lockstep retime-proved retime-seq rev3-bad ready-check ready-check-bad

.PHONY: clean
clean:
	rm -rf $(BUILD)/scrb_subch $(BUILD)/scrb_top $(BUILD)/md5

-include eco/eco.mk
