# settings that break the floorplan targets: utilization, aspect, keep-out and routing layers
set utilization 0.60
set aspect 1.0
set macro_halo 0.0
set signal_layers M1-M9
set clock_layers M4-M9
