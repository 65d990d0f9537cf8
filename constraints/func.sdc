# times in ps, capacitances in fF

# clocks
create_clock -name core_clk -period 1221.4 [get_ports core_clk]
create_clock -name pkt_clk -period 1111.1 [get_ports pkt_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

set_clock_uncertainty -setup 36.7 [get_clocks core_clk]
set_clock_uncertainty -setup 33.4 [get_clocks pkt_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they take twice the derate of the standard cells.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# test controls
if {[info exists ::flow_test_controls_free] && $::flow_test_controls_free} {
    # The layout flow leaves the test controls free so that scan shift paths get hold repair. Both are static
    # while the clocks run, so their flight to every scan enable, clock gate and reset bypass is only bounded.
    set_max_delay 2400 -from [get_ports {test_mode scan_en}]
    set_false_path -hold -from [get_ports {test_mode scan_en}]
} else {
    # mission mode holds the reset bypass and every scan multiplexer on its functional input
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# packet engine
set outside [at_mean_arrival pkt_clk]
set_input_delay {*}$outside -max 500 [get_ports {ing_valid ing_sop ing_eop ing_bytes* ing_queue* ing_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid ing_sop ing_eop ing_bytes* ing_queue* ing_data*}]
set_output_delay {*}$outside -max 445 [get_ports {ing_ready cred_*}]
set_output_delay {*}$outside -min 0 [get_ports {ing_ready cred_*}]

# mapper
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 550 [get_ports map_*]
set_input_delay {*}$outside -min 0 [get_ports map_*]
set_output_delay {*}$outside -max 490 [get_ports egr_*]
set_output_delay {*}$outside -min 0 [get_ports egr_*]

# register port
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 2500 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$outside -max 2500 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {csr_ack csr_rdata*}]

# scan ports
# With scan_en low no scan input is captured and no scan output is observed, so the chains carry no mission
# data and their ports are only bounded here. Shift mode times them against scan_clk.
set_max_delay 2400 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 2400 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# resets
# Each reset pin clears its own domain's synchronizers asynchronously, and they release in step with their clock,
# so only the flight from the pin to the synchronizer is bounded, to one period of the fastest clock.
set_max_delay 1111 -from [get_ports {core_rst_n pkt_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n pkt_rst_n reg_rst_n}]
# The core samples pkt_rst_n as data on core_clk. Its first stage must see the pin well within one core_clk period
# of the packet side clearing its FIFO pointers, so that a cleared pointer reaches the core at most one edge ahead
# of the core's copy of the reset, which then drops the one word read in that cycle. With the test controls free
# the bypass would carry this bound to every core register, so it is set only where the bypass is held.
if {![info exists ::flow_test_controls_free] || !$::flow_test_controls_free} {
    set_max_delay 600 -from [get_ports pkt_rst_n] -to [get_clocks core_clk]
}

# packet and core domains
# Ingress pointers and the sideband entries cross through Gray-coded synchronizers. The bound of one pkt_clk
# period keeps the bits of a pointer within one sample of each other.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pkt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks core_clk]
# Credit messages and the ingress read pointer return through Gray-coded synchronizers, bounded by one pkt_clk
# period for the same reason.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pkt_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pkt_clk]

# register and core domains
# The request and its address and data are held stable until acknowledged, and only the request bit is
# synchronized, so the held bus needs to arrive within one core_clk period.
set_max_delay 1221 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Read data is held stable with the synchronized acknowledge, which bounds it by one core_clk period too.
set_max_delay 1221 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
