# times in ps, capacitances in fF

# scan clock
# The test controller drives all three clock pins from one scan clock, so it is created on all of them together.
create_clock -name scan_clk -period 10000 [get_ports {core_clk pkt_clk reg_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they take twice the derate of the standard cells.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# test controls
# shift mode bypasses the reset synchronizers and selects the scan input of every flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$outside -max 2500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# resets, driven by the tester in step with the scan clock
set_input_delay {*}$outside -max 2500 [get_ports {core_rst_n pkt_rst_n reg_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n pkt_rst_n reg_rst_n}]

# functional ports, held by the tester in step with the scan clock
set_input_delay {*}$outside -max 2500 [get_ports {ing_valid ing_sop ing_eop ing_bytes* ing_queue* ing_data* map_* csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid ing_sop ing_eop ing_bytes* ing_queue* ing_data* map_* csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$outside -max 2500 [get_ports {ing_ready cred_* egr_* csr_ack csr_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {ing_ready cred_* egr_* csr_ack csr_rdata*}]
