# Tool commands

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 4

# Placement and routing, which takes OpenROAD's command line and Tcl
PNR := laypnr -exit -no_init -no_splash -threads 8

# Simulation
SIM := poppy sim

# Equivalence
EQUIV := bash tools/equiv.sh

# Installed tools that the build needs
TOOLS_NEEDED := gatesyn laypnr poppy eqcheck signoff openroad verilator
