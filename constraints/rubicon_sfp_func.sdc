# Rubicon-SFP functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 12.66 [get_ports core_clk]
create_clock -name ctl_clk -period 50.0 [get_ports ctl_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Hold the functional mode. The flow sets leave_test_pins_free first, so that
# shift paths through scan_en are timed there too and get hold repair.
if {![info exists ::leave_test_pins_free]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their Liberty is typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew
# The SRAM views give 0.04 ns on address and mask pins, which no cell can
# drive. The limit is set here instead, for every net.
set_max_transition 1.0 [current_design]

# Pixel, vector and subfield output ports
set core_inputs [get_ports {pix_valid pix_gray[*] pix_line_start pix_frame_start vec_valid vec_data[*] vec_frame_start sfo_ready}]
set core_outputs [get_ports {pix_ready vec_ready sfo_valid sfo_data[*] sfo_frame_start}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 5.1 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 5.7 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Register port
set control_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set control_outputs [get_ports {reg_ack reg_rdata[*]}]
set control_outside [at_mean_arrival ctl_clk]
set_input_delay {*}$control_outside -max 25.0 $control_inputs
set_input_delay {*}$control_outside -min 0.0 $control_inputs
set_output_delay {*}$control_outside -max 25.0 $control_outputs
set_output_delay {*}$control_outside -min 0.0 $control_outputs

# Scan ports
# Chain 0 starts in the control domain, so its scan input is timed there.
set_input_delay {*}$control_outside -max 25.0 [get_ports {scan_in[0]}]
set_input_delay {*}$control_outside -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_outside -max 6.33 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 6.33 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Resets
# Both resets are asynchronous and reach only their synchronizers. Bound
# them to one core period and drop hold, which the synchronizer covers.
set_max_delay 12.66 -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]

# Clock domain crossings
# Every path between the clocks is a synchronizer input or held data that a
# synchronized handshake qualifies. Bound each to one core period and drop
# hold, which the handshake covers.
set_max_delay 12.66 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks core_clk]
set_max_delay 12.66 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctl_clk]
