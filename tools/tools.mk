# ----------------------------------------------------------------------------
# tools.mk  Synthesis, layout, equivalence and simulation tools
# ----------------------------------------------------------------------------

SYNTH   := gatesyn
LAYOUT  := laypnr
EQUIV   := eqcheck
SIM     := poppy

THREADS ?= 4

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT := medium

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

# Slow corner, LVT first: it sets the units and is the main threshold.
SYNTH_CELL_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_CELL_LEFS := $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_TECH_LEF  := $(KIT_LEF)/asap7_tech_1x_201209.lef

# RVT is left to the cells that the RTL instantiates (the clock gate), so
# that LVT stays the main threshold and SLVT serves only late paths.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* \
                  DFFHQNx3* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_R

# $(call synth,TOP,RTL,SDC,BLACKBOXES,MACRO_LIBS,OUT_DIR,LOG,PLANNED_CELLS)
define synth
	@echo "synthesis  $(1)"
	@mkdir -p $(6) $(dir $(7))
	@SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_BLACKBOXES='$(4)' SYNTH_MACRO_LIBS='$(5)' SYNTH_OUT='$(6)' \
	SYNTH_CELL_LIBS='$(SYNTH_CELL_LIBS)' SYNTH_CELL_LEFS='$(SYNTH_CELL_LEFS)' \
	SYNTH_TECH_LEF='$(SYNTH_TECH_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_PLANNED=$(8) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(7) 2>&1 || { tail -20 $(7); false; }
endef

# ============================================================================
# Layout
# ============================================================================

LAYOUT_CHECK = $(LAYOUT) -exit -no_init -no_splash -threads $(THREADS)

# Commands of the router's own that the layout scripts reach through procs
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# $(call layout,SCRIPT,LOG): the stage's variables come from the environment
define layout
	@echo "layout     $(1) -> $(2)"
	@$(LAYOUT_CHECK) $(1) > $(2) 2>&1 || { tail -20 $(2); false; }
	@tools/log_check.sh $(2)
endef

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_JOB    := tools/equiv_job.yaml
EQUIV_BUDGET := 1800

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,"%",$(1))))

# $(call equiv,TOP,RTL,NETLIST,STAGES,MACRO_LIBS,WORK_DIR)
define equiv
	@echo "equivalence $(1)"
	@rm -rf $(6) && mkdir -p $(6)/in
	@$(SYNTH) ref --top $(1) --remove-port scan_out \
	  --lib '$(SYNTH_CELL_LIBS) $(5)' -o $(6)/in/ref.v $(2) > $(6)/ref.log 2>&1 \
	  || { tail -20 $(6)/ref.log; false; }
	@tools/drop_port.py scan_out $(3) > $(6)/in/net.v
	@cp -r $(4) $(6)/in/stages
	@sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(call quoted_list,$(SYNTH_CELL_LIBS) $(5))|' \
	    -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' \
	    $(EQUIV_JOB) > $(6)/job.yaml
	@cd $$(realpath $(6)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; echo "equivalence exit $$status"; exit $$status
endef
