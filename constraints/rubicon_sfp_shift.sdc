# Rubicon-SFP scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# Both clocks come from one tester source in shift, so they are timed
# together and a chain can pass from one to the other through its lockup
# latch.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ctl_clk -period 50.0 [get_ports ctl_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Hold the shift mode: test_mode forces the synchronized resets off and
# scan_en selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Ports on the core clock
set core_inputs [get_ports {pix_valid pix_gray[*] pix_line_start pix_frame_start vec_valid vec_data[*] vec_frame_start sfo_ready scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {pix_ready vec_ready sfo_valid sfo_data[*] sfo_frame_start scan_out[*]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 25.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 25.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ports on the control clock
# Chain 0 starts in the control domain, so its scan input is timed there.
set control_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[0]}]
set control_outputs [get_ports {reg_ack reg_rdata[*]}]
set control_outside [at_mean_arrival ctl_clk]
set_input_delay {*}$control_outside -max 25.0 $control_inputs
set_input_delay {*}$control_outside -min 0.0 $control_inputs
set_output_delay {*}$control_outside -max 25.0 $control_outputs
set_output_delay {*}$control_outside -min 0.0 $control_outputs

# Resets
# Both resets are asynchronous and reach only their synchronizers. Bound
# them to one core period and drop hold, which the synchronizer covers.
set_max_delay 12.66 -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]

# Functional crossings
# In shift every flop takes its scan input, so a path between the clocks
# that ends at a D pin captures nothing, and its hold check is dropped. The
# chain's own crossing ends at a scan input and stays timed.
set_false_path -hold -from [get_clocks ctl_clk] -to [get_pins -of_objects [all_registers -clock core_clk] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins -of_objects [all_registers -clock ctl_clk] -filter "lib_pin_name == D"]
