# simulator and layout shell for the project's own checks

# four-state RTL simulation
CHECK_SIMULATE = poppy sim --threads 3 --timescale 1ns/1ps

# gate-level simulation from X with the kit's cell models, without their timing
CHECK_SIMULATE_GATES = poppy sim --threads 3 --timescale 1ns/1ps -nospecify

# OpenROAD Tcl scripts on a saved layout
CHECK_LAYOUT = laypnr -threads 3 -exit
