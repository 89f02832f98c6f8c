# ----------------------------------------------------------------------------
# lockstep_tools.mk  Simulator commands of the lockstep comparison
# ----------------------------------------------------------------------------

# Two states, with the options under which the sign-off command builds the
# testbench
LOCKSTEP_SIM_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                        --x-initial unique --x-assign unique

# Every run starts with the first plusarg, as the sign-off command's runs do.
# A run whose plusargs hold the second starts from random register values.
LOCKSTEP_RUN_ARGS     := +verilator+seed+1
LOCKSTEP_RANDOM_START := +verilator+rand+reset+2

# $(call lockstep_build,FILE_LIST,TOP,DIR,LOG)
lockstep_build = $(SIM) verilate $(LOCKSTEP_SIM_OPTIONS) --top-module $(2) --Mdir $(3) -o sim \
  -j $(THREADS) -f $(1) > $(4) 2>&1

# One run as a shell command: $$1 the program, $$2 the log, then the plusargs.
# A run that hangs is ended after 15 minutes and counts as failed.
LOCKSTEP_SIM_RUN = program=$$1; log=$$2; shift 2; \
  timeout 900 "$$program" $(LOCKSTEP_RUN_ARGS) "$$@" > "$$log" 2>&1; echo "exit $$?" >> "$$log"
