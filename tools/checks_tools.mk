# ----------------------------------------------------------------------------
# checks_tools.mk  Simulator command of the project's own checks
# ----------------------------------------------------------------------------

# Four states from X, with the kit's cell models run without their timing
# $(call check_sim,FILE_LIST,TOP,LOG,PLUSARGS)
check_sim = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --seed 1 \
  --threads $(THREADS) $(4) > $(3) 2>&1
