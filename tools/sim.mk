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
