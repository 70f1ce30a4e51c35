# Run-time SRAM views

set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out [lindex $argv 0]
file mkdir $out

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    # Give every input pin a gate area. The kit's LEF has none, so the
    # router would leave long nets into the macro unprotected.
    set lef [slurp $kit/lef/$macro.lef]
    set count [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $lef "\\1\n\\2ANTENNAGATEAREA 0.06 ;" lef]
    if {$count < 40} { error "$macro.lef: only $count input pins found" }
    spill $out/$macro.lef $lef
    puts "views: $macro.lef, $count input pins with ANTENNAGATEAREA 0.06"

    # Drop the 0.04 ns slew limit on address and mask pins, which no cell
    # meets and which stops repair_design. The SDC sets the limit instead.
    set lib [slurp [lindex [glob $kit/lib/${macro}_TT_1p8V_25C.lib] 0]]
    set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $lib "" lib]
    if {$count == 0} { error "$macro: no 0.04 ns limit found in its Liberty" }
    spill $out/$macro.lib $lib
    puts "views: $macro.lib, $count slew limits removed"
}
