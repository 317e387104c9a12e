# Tool commands; the Makefile names only the variables below

# Synthesis: OUT_DIR TOP SDC THREADS PARAMETERS RTL_FILES..
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_THREADS ?= 4

# Layout stages: one Tcl script each, threads from THREADS in the environment
LAYOUT = laypnr -exit
LAYOUT_THREADS ?= 4
# The tree builder spends skew on timing unless it is bounded (target 80 ps at flops).
LAYOUT_CTS_OPTIONS = -max_skew 60
# The ECO's repairs keep every placed cell where it stands. Hold repair otherwise pads every
# end near its margin as well, which took about 1,500 buffers for ten ends that missed by up
# to 1.4 ps.
LAYOUT_ECO_OPTIONS = -skip_placing_again -skip_cell_moves
LAYOUT_ECO_HOLD_OPTIONS = -hold_missed_only

# Equivalence of a netlist with the RTL: NETLIST WORK_DIR SCAN(0|1) STAGES_DIR
EQUIVALENCE = tools/equiv.sh
EQUIV_THREADS ?= 4

# Four-state simulation
SIMULATE = poppy sim
SIM_THREADS ?= 1
# Runner of the project's own simulations (scan shift, four-state, power windows)
SIM_RUN = tools/simulate.sh

# Versions, for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version

# Messages of the layout tool that mark a constraint that matched nothing; a stage whose
# log holds one fails.
LAYOUT_LOG_FAULTS = not found\.|does nothing:

# Metal-only changes
# The router's check of opens, dead ends and rings, sourced by the change stage. Antennas are
# cured by metal bridges alone, because a change on spare cells can add no diode or repeater.
LAYOUT_CHANGE_HOOKS = tools/change_hooks.tcl
LAYOUT_CHANGE_ROUTE_OPTIONS = -bridge_antennas
# Thread count in a layout stage's log, which the base fingerprint checks
LAYOUT_LOG_THREADS = Using ([0-9]+) thread
# Stops the router once the named file exists; the change stage's marker case gives it at once.
LAYOUT_ROUTE_STOP_OPTION = -droute_stop_file

# Equivalence of two netlists: GOLDEN CANDIDATE WORK_DIR, and the verdict line of a difference
EQUIVALENCE_NETLISTS = tools/equiv_netlists.sh
EQUIVALENCE_DIFFERENT = Verdict: NOT-EQUIVALENT
