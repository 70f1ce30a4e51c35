# Rubicon-SFP limits, from the specification

kind = "block"
kit = "sky130hd"
cells = 68000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 2.0 }

[timing]
max_delay_ns = 12.66

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.66
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

# Pixel, vector and subfield output interfaces
[[timing.port]]
name = ["pix_*", "vec_*", "sfo_*"]
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.7]

# Register port on the control clock
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
optional = true

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Boundary conditions
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Throughput and latency of the sustained workload
[[goal]]
figure = "bench_line_cycles"
max = 720

[[goal]]
figure = "bench_line_latency_cycles"
max = 2912

# Outline fixed at RTL freeze: 45% starting utilization, aspect 4.5:1
[[goal]]
figure = "die_area_um2"
min = 7396000
max = 7471000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 4.455
max = 4.545
