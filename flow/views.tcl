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
    puts "views: $macro.lef, $count input pins with ANTENNAGATEAREA 0.06"

    # Block met4 in the pin band of the rotated banks
    # The banks stand at R90 and R270, so their met4 pins cross the vertical
    # met4 tracks. The macro has no met4 within 0.62 um of the pin edge, and
    # the router otherwise runs wires along that band, which end too close
    # to the wide blockage behind it. The added blockage starts 0.11 um
    # inside the edge, so a wire on the track 0.34 um outside still clears
    # it by 0.30 um, and it leaves 0.30 um beside each pin for the via3 or a
    # stub. It must cover the centre line of the track 0.12 um inside the
    # edge (strip_plan), because the router treats a blockage that only
    # overlaps the side of a wire as a cost and routes through it. The
    # tables are not rotated and keep the kit's view.
    if {$macro eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $lef -> width height
        set windows {bottom {} top {}}
        foreach {-> x0 y0 x1 y1} [regexp -all -inline {LAYER met4 ;\s+RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+) ;} $lef] {
            if {$y0 == 0} {
                dict lappend windows bottom [list [expr {$x0 - 0.30}] [expr {$x1 + 0.30}]]
            } elseif {$y1 == $height} {
                dict lappend windows top [list [expr {$x0 - 0.30}] [expr {$x1 + 0.30}]]
            }
        }
        set rects {}
        foreach side {bottom top} {
            set band [expr {$side eq "bottom" ? {0.11 0.62} : [list [expr {$height - 0.62}] [expr {$height - 0.11}]]}]
            set from 0
            foreach window [lsort -real -index 0 [dict get $windows $side]] {
                lassign $window low high
                if {$low > $from} {
                    append rects [format "      RECT  %.3f %.3f %.3f %.3f ;\n" $from [lindex $band 0] $low [lindex $band 1]]
                }
                set from [expr {max($from, $high)}]
            }
            if {$from < $width} {
                append rects [format "      RECT  %.3f %.3f %.3f %.3f ;\n" $from [lindex $band 0] $width [lindex $band 1]]
            }
        }
        if {[llength [dict get $windows bottom]] < 20 || [llength [dict get $windows top]] < 20} {
            error "$macro.lef: met4 pins not found on both edges"
        }
        set count [regexp -all {RECT} $rects]
        if {![regsub {\n   OBS\n} $lef "\n   OBS\n   LAYER  met4 ;\n$rects" lef]} { error "$macro.lef: no OBS section" }
        puts "views: $macro.lef, $count met4 blockages in the pin bands"
    }
    spill $out/$macro.lef $lef

    # Drop the 0.04 ns slew limit on address and mask pins, which no cell
    # meets and which stops repair_design. The SDC sets the limit instead.
    set lib [slurp [lindex [glob $kit/lib/${macro}_TT_1p8V_25C.lib] 0]]
    set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $lib "" lib]
    if {$count == 0} { error "$macro: no 0.04 ns limit found in its Liberty" }
    spill $out/$macro.lib $lib
    puts "views: $macro.lib, $count slew limits removed"
}
