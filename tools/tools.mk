# Commands of the installed tools, included by the Makefile

# Synthesis: gatesyn, driven by tools/synth.tcl and the variables that the Makefile exports
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# Place and route: laypnr, which takes OpenROAD's Tcl; a stage script follows
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_VERSION = laypnr --version

# Simulation: Poppy
SIM = poppy
SIM_VERSION = poppy --version

# Testbench from a random start: seed, testbench top, design top and file list, then plusargs
SIM_RANDOM = bash tools/simulate_random.sh

# Testbench from a zero start: testbench top, design top and file list, then plusargs
SIM_ZERO = bash tools/simulate_zero.sh

# Testbench compiled into a program: build (top, file list, folder), then run (folder, top, zero or
# ones, seed, plusargs)
SIM_COMPILED = bash tools/simulate_compiled.sh

# Equivalence: eqcheck, through tools/equiv.sh (reference, job file, run, report)
EQUIV = bash tools/equiv.sh
EQUIV_VERSION = eqcheck --version

# Equivalence of a final netlist: every compare point decided and no cell dropped, within the
# budget of EQUIV_WALL_S seconds
EQUIV_FINAL = bash tools/equiv.sh --final

# Layout picture and DEF reading: OpenROAD itself, since laypnr draws no picture
VIEWER = openroad -no_splash -exit

# Synthesis options of the 1.2 GHz grade: the longer search, which keeps the better of two builds
GRADE_SYNTH_OPTIONS = -effort high
