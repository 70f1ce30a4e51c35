# Entries that both sign-off levels share: the frozen block
# (signoff/rubicon_sfp.toml) and the kit-update ECO
# (signoff/rubicon_sfp_eco.toml) include this file, so that a mode, a
# macro, a crossing or an allowance is written once for both.
include = "signoff/rubicon_sfp.feeds.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/rubicon_sfp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rubicon_sfp_shift.sdc"]

# SRAMs, with the run-time views that flow/views.tcl writes
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
model = ["models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
model = ["models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "The SRAM views limit slew on address and mask pins to 0.04 ns, the top of their own tables, which no standard cell can drive. The SDC sets 1.0 ns for every net in its place."

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latch where chain 0 passes from ctl_clk to core_clk. It is transparent while the launching clock is low and lies on the scan path only."

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "Both resets are asserted asynchronously and released through a two-stage synchronizer in their own domain."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "In the test modes test_mode holds the synchronized resets inactive, so the raw resets reach only the synchronizers' clear pins."

# Register port handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_waiting", "u_regs.core_acknowledge", "u_regs.commit_request", "u_regs.commit_acknowledge"]
reason = "Request and acknowledge levels of the two four-phase handshakes between ctl_clk and core_clk, one for register accesses that need the core and one for the commit of new settings."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.settings_missing"]
reason = "Level set by a core reset and cleared when the core loads a committed set. The control domain raises the commit request again while it is high."

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_request_*"]
reason = "Address, data and kind of a core access, held in the ctl_clk domain from before the request level rises until its acknowledge falls. The core loads them on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_regs.committed_*"]
reason = "Committed settings, held while a commit is pending. The core copies them into its working settings on the synchronized commit request at a frame start."

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
reason = "Read data of a core access, held in the core domain from before the acknowledge level rises until the request falls. The ctl_clk side loads reg_rdata on the synchronized acknowledge."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops after the floorplan and the chains are stitched by location after global placement, so scan_out is tied low in the RTL and synthesis."

# Coverage
[[coverage.exclude]]
module = "sfp_lane"
text = ["assign shift_y = whole_y > 5'sd2 ? 3'sd2 : whole_y < -5'sd2 ? -3'sd2 : whole_y[2:0];"]
reason = "No input reaches either clipped arm of the line shift. The vector unit clips vy to -4 .. 4 and the register port clips every offset to -32 .. 32, so vy256 lies in -1,024 .. 1,024, the product in -32,768 .. 32,768 and the rounded shift in -2 .. 2. The clip is a redundant guard, which the fault injection in the Testbench document (Fault injection) also shows: a clip at 3 fails no run."

# Faults of the project
[[fault]]
patch = "tests/cases/disabled_frame_credit.patch"
fails = "bench"
