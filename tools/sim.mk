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

# ==============================================================
# Netlists with routed delays
# ==============================================================

# The script fills in {sdf}, {delays} (min or max) and {scope}.
# The kit's cell models declare 10 ps precision, which would round
# every cell delay, so the whole design runs at 1 ps. Timing checks
# are off because the synchronizers sample their inputs at any
# phase by design, and a violation would make them unknown. Setup,
# hold and gating are left to the timer. Without -sdf_port_wires
# the wires into the block's output ports, mac_clk's among them,
# would keep no delay.
SIMULATE_TIMED = poppy sim $(SIM_OPTIONS) --timescale-override 1ns/1ps +notimingchecks -sdf_port_wires \
                 +define+NETLIST +define+TIMED -sdf {delays}:{scope}={sdf} -f {sources} --top {top} {args}

export SIMULATE_TIMED
