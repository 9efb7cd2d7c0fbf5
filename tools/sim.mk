# ----------------------------------------------------------------------------
# sim.mk  Simulator command lines of the verification targets
# ----------------------------------------------------------------------------

# Four states from X, without the cells' specify blocks, whose zero-limit
# timing checks only add warnings at zero delay
SIM_FLAGS := --seed 1 --timescale 1ns/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS)

# One run from a file list: $(call SIM_RUN,file list,top,log,plusargs)
SIM_RUN    = $(SIM_EXE) sim -f $(1) --top $(2) $(SIM_FLAGS) $(4) > $(3) 2>&1

# Lines of a run log that report an error
SIM_ERRORS := -e '^ERROR' -e ': error:'

# Testbench build in two states, with the options of the open Verilog
# compiler that the sign-off command also uses for the bench
BENCH_BUILD_CMD = $(SIM_EXE) verilate

# Power runs: the testbench build with a value change dump of every signal,
# the underscore names of the netlist included
POWER_SIM_FLAGS = --binary --timing -j $(THREADS) --timescale 1ns/1ps --trace --trace-underscore \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
                  --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY=

# Build and run of a power bench: $(call POWER_SIM_BUILD,top,folder,file list)
# and $(call POWER_SIM_RUN,binary,plusargs)
POWER_SIM_BUILD = $(BENCH_BUILD_CMD) $(POWER_SIM_FLAGS) --top-module $(1) --Mdir $(2) -o $(1) -f $(3)
POWER_SIM_RUN   = $(1) +verilator+seed+1 $(2)

# Lines that the built bench adds to its log besides the testbench's own,
# and those of them that report an error
SIM_NOTES      := -e '^- '
SIM_RUN_ERRORS := -e '%Error'

# Lockstep runs: the testbench build of both releases side by side, and the
# simulator's own seed and random start state of each run:
# $(call LOCKSTEP_SIM_BUILD,top) and $(call LOCKSTEP_SIM_SEED,seed)
LOCKSTEP_SIM_BUILD = $(BENCH_BUILD_CMD) --binary --timing -j $(THREADS) --timescale 1ns/1ps \
                     -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
                     --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
                     --top-module $(1) -o $(1)
LOCKSTEP_SIM_SEED  = +verilator+seed+$(1) +verilator+rand+reset+2
