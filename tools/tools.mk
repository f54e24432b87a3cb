# Tool commands

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 4

# Placement and routing, which takes OpenROAD's command line and Tcl
PNR := laypnr -exit -no_init -no_splash -threads 8

# Power by group, in OpenROAD, the power check's own timer, because the router's timer put the flops' internal power
# 3.8 to 7.0 mW below the power check's (run r29)
POWER_TIMER := openroad -exit -no_init -no_splash -threads 4

# Simulation
SIM := poppy sim

# Equivalence
EQUIV := bash tools/equiv.sh

# Installed tools that the build needs
TOOLS_NEEDED := gatesyn laypnr poppy eqcheck signoff openroad verilator
