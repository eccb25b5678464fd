# ==============================================================
# sim.mk   simulator commands for the project checks
# ==============================================================

# The scripts fill in {sources} (a file list), {top} and {args}
# (plusargs). One command compiles and runs, in four states, and
# exits non-zero on $error or a failed assertion.

SIM_THREADS ?= 4

SIM_OPTIONS = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
              --timescale 1ns/1ps --seed 1

# ==============================================================
# RTL
# ==============================================================

SIMULATE_RTL = poppy sim $(SIM_OPTIONS) -f {sources} --top {top} {args}

# ==============================================================
# Netlists
# ==============================================================

# Specify blocks are off, so the kit's cell models run with zero
# delay and every register starts unknown. NETLIST selects the
# escaped instance names in the testbenches' probes.
SIMULATE_NETLIST = poppy sim $(SIM_OPTIONS) -nospecify +define+NETLIST -f {sources} --top {top} {args}

export SIMULATE_RTL SIMULATE_NETLIST
