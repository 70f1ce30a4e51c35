#!/bin/bash
# Scan shift simulation
# Usage: scan_shift_sim.sh DATABASE CHAIN_FILE WORK_DIR
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 DATABASE CHAIN_FILE WORK_DIR" >&2
    exit 2
fi
database=$(realpath "$1")
chain_file=$(realpath "$2")
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
pattern_bits=${SCAN_PATTERN_BITS:-256}
period=50
core_skew=${SCAN_CORE_SKEW:-10}
threads=${SCAN_THREADS:-4}
time_limit=${SCAN_SIM_TIME_LIMIT:-900}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for name in FLOW_ROOT SLOW_LIB_FILES FAST_LIB_FILES; do
    if [ -z "${!name:-}" ]; then
        echo "scan_shift: $name is not set; run through make scan-sim" >&2
        exit 2
    fi
done
for path in "$database" "$chain_file" "$cells/sky130_fd_sc_hd.v" "$cells/primitives.v"; do
    if [ ! -f "$path" ]; then
        echo "scan_shift: FAIL, $path is missing" >&2
        exit 1
    fi
done
mkdir -p "$work"
rm -f "$work"/netlist.v "$work"/agree.log "$work"/compile.log "$work"/sim.log "$work"/scan_shift.vvp
start=$(date +%s)

# Write the agreement check and netlist script
cat > "$work/netlist.tcl" <<'EOF'
source $env(FLOW_ROOT)/flow/common.tcl
read_libraries
read_db $env(SCAN_DB)
read_sdc $env(FLOW_ROOT)/constraints/rubicon_sfp_shift.sdc
set block [ord::get_db_block]
set failures 0

proc agree {ok text} {
    if {$ok} {
        puts "agree: PASS $text"
    } else {
        puts "agree: FAIL $text"
        incr ::failures
    }
}

proc clock_of {pin_name} {
    set clocks [get_property [get_pins $pin_name] clocks]
    if {[llength $clocks] != 1} { return "none" }
    return [get_property $clocks full_name]
}

# Follow a net through buffers to the scan inputs and scan output ports it
# reaches
proc scan_loads {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$pin getMTerm] getName]
        if {[regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $master]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} { lappend found {*}[scan_loads [$output getNet]] }
        } elseif {$pin_name eq "SCD" || ([string match sky130_fd_sc_hd__dl* $master] && $pin_name eq "D")} {
            lappend found [list inst $inst]
        }
    }
    foreach term [$net getBTerms] {
        if {[dict exists $::scan_ports [$term getName]]} { lappend found [list port [$term getName]] }
    }
    return $found
}

# Read the chain file
set stream [open $env(SCAN_CHAIN_FILE)]
set chains [dict create]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line " "]
    if {[lindex $fields 0] eq "chain"} {
        lassign $fields -> index in_port out_port flops lockups
        dict set chains $index [dict create in $in_port out $out_port flops $flops lockups $lockups entries {}]
    } else {
        lassign $fields index position kind clock name
        dict with chains $index { lappend entries [list $kind $clock $name] }
    }
}
close $stream
set scan_ports [dict create]
dict for {index chain} $chains { dict set scan_ports [dict get $chain out] 1 }
agree [expr {[dict size $chains] == $env(SCAN_CHAINS)}] "[dict size $chains] chains in the chain file, $env(SCAN_CHAINS) in the flow settings"

# Synchronizer stages that may not end a chain
set no_end [dict create]
foreach module_inst [$block getModInsts] {
    if {![string match sfp_sync* [[$module_inst getMaster] getName]]} continue
    set stages [dict create]
    foreach inst [[$module_inst getMaster] getInsts] {
        if {[regexp {/stage\\?\[(\d+)\\?\]} [$inst getName] -> stage]} { dict set stages $stage [$inst getName] }
    }
    foreach stage [lrange [lsort -integer [dict keys $stages]] 0 end-1] { dict set no_end [dict get $stages $stage] 1 }
}
agree [expr {[dict size $no_end] > 0}] "[dict size $no_end] synchronizer stages found that may not end a chain"

# Compare each chain with the netlist and the shift constraints
dict for {index chain} $chains {
    set entries [dict get $chain entries]
    set in_port [dict get $chain in]
    set out_port [dict get $chain out]
    set flop_entries [lmap entry $entries { if {[lindex $entry 0] ne "flop"} continue; set entry }]
    agree [expr {[llength $flop_entries] == [dict get $chain flops] && [llength $entries] - [llength $flop_entries] == [dict get $chain lockups]}] \
        "chain $index lists [llength $flop_entries] flops and [expr {[llength $entries] - [llength $flop_entries]}] lockup latches, its header [dict get $chain flops] and [dict get $chain lockups]"

    # Walk the netlist from the scan input
    set walked {}
    set net [[$block findBTerm $in_port] getNet]
    set ending ""
    while {$net ne "NULL" && [llength $walked] <= [llength $entries]} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set ending "[llength $loads] scan loads after [llength $walked] cells"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            set ending $object
            break
        }
        lappend walked [$object getName]
        set net [[$object findITerm Q] getNet]
    }
    set listed [lmap entry $entries {lindex $entry 2}]
    set first_difference -1
    for {set position 0} {$position < max([llength $walked], [llength $listed])} {incr position} {
        if {[lindex $walked $position] ne [lindex $listed $position]} { set first_difference $position; break }
    }
    agree [expr {$first_difference < 0 && $ending eq $out_port}] \
        "chain $index netlist runs $in_port, [llength $walked] cells, to $ending; chain file to $out_port[expr {$first_difference < 0 ? "" : ", first difference at position $first_difference"}]"

    # Clocks of every element
    set wrong {}
    set previous_clock ""
    foreach entry $entries {
        lassign $entry kind clock name
        set pin [expr {$kind eq "flop" ? "$name/CLK" : "$name/GATE_N"}]
        if {[clock_of $pin] ne $clock} { lappend wrong "$name on [clock_of $pin], listed $clock" }
        if {$kind eq "lockup" && $clock ne $previous_clock} { lappend wrong "$name clocked apart from the flop before it" }
        if {$kind eq "flop" && $previous_clock ne "" && $clock ne $previous_clock && $previous_kind ne "lockup"} {
            lappend wrong "$name changes clock with no lockup latch"
        }
        set previous_clock $clock
        set previous_kind $kind
    }
    agree [expr {[llength $wrong] == 0}] "chain $index clocks as listed, lockup latches at each change [lrange $wrong 0 2]"

    set last [lindex $entries end 2]
    agree [expr {![dict exists $no_end $last]}] "chain $index ends on $last, which is not an early synchronizer stage"

    # Port clocks from the shift constraints
    lassign [lindex $entries 0] -> first_clock first_name
    set path [find_timing_paths -from [get_ports $in_port]]
    set ok [expr {$path ne ""}]
    if {$ok} {
        set port_clock [get_property [get_property $path startpoint_clock] full_name]
        set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        set ok [expr {$port_clock eq $first_clock && $capture eq [get_full_name [get_cells $first_name]]}]
        agree $ok "$in_port timed on $port_clock into $capture, chain file starts on $first_clock"
    } else {
        agree 0 "$in_port has no timed path in shift mode"
    }
    lassign [lindex $entries end] -> last_clock last_name
    set path [find_timing_paths -to [get_ports $out_port]]
    if {$path ne ""} {
        set port_clock [get_property [get_property $path endpoint_clock] full_name]
        set launch [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        set ok [expr {$port_clock eq $last_clock && $launch eq [get_full_name [get_cells $last_name]]}]
        agree $ok "$out_port timed on $port_clock from $launch, chain file ends on $last_clock"
    } else {
        agree 0 "$out_port has no timed path in shift mode"
    }
}
puts "agree: $failures failed"

write_verilog $env(SCAN_WORK)/netlist.v
puts "agree: wrote netlist.v"
EOF

# Check the chains and write the netlist
echo "scan_shift: checking $chain_file against $database and the shift constraints"
if ! SCAN_DB=$database SCAN_CHAIN_FILE=$chain_file SCAN_WORK=$(realpath "$work") SCAN_CHAINS=${SCAN_CHAINS:-4} \
    timeout "$time_limit" openroad -no_init -exit -threads "$threads" "$work/netlist.tcl" > "$work/agree.log" 2>&1; then
    tail -n 20 "$work/agree.log"
    echo "scan_shift: FAIL, the agreement check or write_verilog did not run to its end"
    exit 1
fi
grep '^agree: ' "$work/agree.log"
agree_failures=$(sed -n 's/^agree: \([0-9]*\) failed$/\1/p' "$work/agree.log")
if [ -z "$agree_failures" ] || [ ! -s "$work/netlist.v" ]; then
    echo "scan_shift: FAIL, no agreement verdict or no netlist"
    exit 1
fi
echo "scan_shift: netlist and check in $(( $(date +%s) - start )) s"

# Read the chain lengths
mapfile -t lengths < <(awk '$1 == "chain" { print $5 }' "$chain_file")
chains=${#lengths[@]}
if [ "$chains" -eq 0 ]; then
    echo "scan_shift: FAIL, no chain in $chain_file"
    exit 1
fi
longest=0
for length in "${lengths[@]}"; do
    [ "$length" -gt "$longest" ] && longest=$length
done
cycles=$(( longest + pattern_bits ))

# Tie every input that shift mode does not use
ties=$(awk '/^ *input / { print $NF }' "$work/netlist.v" | tr -d ';' \
    | grep -vx 'core_clk\|ctl_clk\|core_rst_n\|ctl_rst_n\|test_mode\|scan_en\|scan_in' \
    | sed 's/.*/    .&('"'"'0),/')

# Write the testbench
{
cat <<EOF
\`timescale 1ns / 1ps
module scan_shift_tb;
  localparam integer CHAINS = $chains;
  localparam integer BITS = $pattern_bits;
  localparam integer CYCLES = $cycles;
  localparam real PERIOD = $period;
  localparam real CORE_SKEW = $core_skew;

  reg clock = 1'b0;
  wire core_clock;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  integer length [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:BITS-1];
  reg observed [0:CHAINS-1][0:CYCLES-1];
  integer chain, cycle, bit_index, offset, errors, shown, failed, found;
  integer seed;

  rubicon_sfp dut (
$ties
    .core_clk(core_clock),
    .ctl_clk(clock),
    .core_rst_n(1'b1),
    .ctl_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Delay core_clk behind ctl_clk by less than half a period, which only a
  // lockup latch between the domains can absorb
  always #(PERIOD / 2) clock = ~clock;
  assign #(CORE_SKEW) core_clock = clock;

  initial begin
EOF
for index in "${!lengths[@]}"; do
    echo "    length[$index] = ${lengths[$index]};"
done
cat <<'EOF'

    // Draw a pattern for each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      seed = 7919 * (chain + 1);
      for (bit_index = 0; bit_index < BITS; bit_index = bit_index + 1)
        pattern[chain][bit_index] = $random(seed);
    end

    // Shift: drive in the low phase, sample just before each rising edge
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #(PERIOD / 2 - 20);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = cycle < BITS ? pattern[chain][cycle] : 1'b0;
      #15;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        observed[chain][cycle] = scan_out[chain];
      #5;
      if (cycle % 1000 == 0)
        $display("scan_shift: cycle %0d of %0d at %0t", cycle, CYCLES, $time);
      #(PERIOD / 2);
    end

    // Compare each output with its pattern after the chain's length
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors = 0;
      shown = 0;
      for (bit_index = 0; bit_index < BITS; bit_index = bit_index + 1)
        if (observed[chain][length[chain] + bit_index] !== pattern[chain][bit_index]) begin
          errors = errors + 1;
          if (shown < 3) begin
            $display("scan_shift: chain %0d bit %0d left at cycle %0d as %b, expected %b", chain, bit_index,
                     length[chain] + bit_index, observed[chain][length[chain] + bit_index], pattern[chain][bit_index]);
            shown = shown + 1;
          end
        end
      if (errors == 0) begin
        $display("scan_shift: PASS chain %0d, %0d bits after exactly %0d cycles", chain, BITS, length[chain]);
      end else begin
        failed = failed + 1;
        found = -1;
        for (offset = 0; offset + BITS <= CYCLES && found < 0; offset = offset + 1) begin
          found = offset;
          for (bit_index = 0; bit_index < BITS && found >= 0; bit_index = bit_index + 1)
            if (observed[chain][offset + bit_index] !== pattern[chain][bit_index])
              found = -1;
        end
        if (found >= 0)
          $display("scan_shift: FAIL chain %0d, %0d of %0d bits wrong; the pattern leaves after %0d cycles, not %0d",
                   chain, errors, BITS, found, length[chain]);
        else
          $display("scan_shift: FAIL chain %0d, %0d of %0d bits wrong; the pattern never leaves whole", chain, errors, BITS);
      end
    end
    if (failed == 0)
      $display("scan_shift: simulation PASS, %0d chains", CHAINS);
    else
      $display("scan_shift: simulation FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end
endmodule
EOF
} > "$work/scan_shift_tb.v"

# Compile with the functional cell models
# Flops get a unit delay, so that data never races the clock through the
# zero-delay clock gates.
echo "scan_shift: compiling the netlist with Icarus Verilog"
if ! timeout "$time_limit" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$work/scan_shift_tb.v" "$work/netlist.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$root"/models/sky130_sram_*.v > "$work/compile.log" 2>&1; then
    tail -n 20 "$work/compile.log"
    echo "scan_shift: FAIL, the netlist did not compile"
    exit 1
fi
echo "scan_shift: compiled in $(( $(date +%s) - start )) s, shifting $cycles cycles of $period ns, core_clk $core_skew ns behind ctl_clk"

# Shift
if ! timeout "$time_limit" vvp -n "$work/scan_shift.vvp" > "$work/sim.log" 2>&1; then
    tail -n 20 "$work/sim.log"
    echo "scan_shift: FAIL, the simulation did not finish within $time_limit s"
    exit 1
fi
grep '^scan_shift: ' "$work/sim.log"
passed=$(grep -c '^scan_shift: PASS chain' "$work/sim.log" || true)
echo "scan_shift: done in $(( $(date +%s) - start )) s"
if [ "$passed" -ne "$chains" ] || ! grep -q '^scan_shift: simulation PASS' "$work/sim.log"; then
    echo "scan_shift: FAIL, $passed of $chains chains shift their pattern"
    exit 1
fi
if [ "$agree_failures" -ne 0 ]; then
    echo "scan_shift: FAIL, the simulation passed but $agree_failures agreement checks failed"
    exit 1
fi
echo "scan_shift: PASS, $chains chains of ${lengths[*]} flops"
