# Stage setup

proc read_libraries {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach path $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $path
        }
    }
}

proc prepare_timing {} {
    set_dont_use $::env(DONT_USE_CELLS)
    foreach path $::env(FLOW_SDC_FILES) {
        read_sdc $path
    }
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

proc open_stage {name} {
    read_libraries
    read_db $::env(STAGE_DIR)/$name.odb
    prepare_timing
    puts "stage: opened $name"
}

proc save_stage {name} {
    file mkdir $::env(STAGE_DIR)
    write_db $::env(STAGE_DIR)/$name.odb.tmp
    file rename -force $::env(STAGE_DIR)/$name.odb.tmp $::env(STAGE_DIR)/$name.odb
    puts "stage: wrote $name.odb"
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round up to a multiple of step, in microns.
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Banks and tables by master, slices by the generate index in the name.
proc find_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
            if {![regexp {g_slice\\?\[(\d+)\\?\]} $name -> slice]} { error "bank $name has no slice index" }
            dict set found bank$slice $inst
        } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
            if {[string match *u_code_table* $name]} {
                dict set found code_table $inst
            } elseif {[string match *u_vector_store* $name]} {
                dict set found vector_store $inst
            } else {
                error "table macro $name is neither the code table nor the vector store"
            }
        }
    }
    foreach key {bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 code_table vector_store} {
        if {![dict exists $found $key]} { error "no macro found for $key" }
    }
    return $found
}

# Zones of the strip from west to east, in microns. Every zone spans the
# core's height. The slack beside the macros is shared out by weight.
proc strip_plan {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [microns [$core xMin]]
    set y0 [microns [$core yMin]]
    set width [expr {[microns [$core xMax]] - $x0}]
    set height [expr {[microns [$core yMax]] - $y0}]

    set bank [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
    set table [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
    set bank_width [microns [$bank getHeight]]
    set bank_height [microns [$bank getWidth]]
    set table_width [microns [$table getWidth]]
    set table_height [microns [$table getHeight]]
    set spacing $::env(TABLE_SPACING)

    set weights {west 1.5 read 2.0 write 1.0 centre 1.0 east 1.0}
    set shares [expr {[dict get $weights west] + 4 * [dict get $weights read] \
        + 2 * [dict get $weights write] + 2 * [dict get $weights centre] + [dict get $weights east]}]
    set slack [expr {$width - 8 * $bank_width - 2 * $table_width - $spacing}]
    if {$slack < 600} { error "strip_plan: only $slack um beside the macros" }
    set unit [expr {$slack / $shares}]

    set plan [dict create core [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]] \
        bank_width $bank_width bank_height $bank_height table_width $table_width table_height $table_height]
    set x $x0
    set order {west bank0 read bank1 write bank2 read bank3 centre tables centre bank4 read bank5 write bank6 read bank7 east}
    set count {read 0 write 0 centre 0}
    foreach zone $order {
        set start [snap_up $x 0.46]
        switch -glob $zone {
            bank* {
                set size $bank_width

                # Keep a met4 track or half track 0.12 um inside both bank edges
                # The rotated banks' pins are reached by a via3 on that track.
                # Its met3 pad must clear the macro's met3 blockage 0.62 um
                # inside the edge and its met4 pad must overlap the pin, which
                # leaves 0.09 to 0.13 um. The bank width is 0.24 um above a
                # multiple of 0.46 um, so 0.12 um suits both edges.
                set start [expr {[snap_up [expr {$x - 0.34}] 0.46] + 0.34}]
            }
            tables { set size [expr {2 * $table_width + $spacing}] }
            default { set size [expr {$unit * [dict get $weights $zone]}] }
        }
        set range [list $start [snap_up [expr {$x + $size}] 0.46]]
        if {[dict exists $count $zone]} {
            dict set plan $zone[dict get $count $zone] $range
            dict incr count $zone
        } else {
            dict set plan $zone $range
        }
        set x [expr {$x + $size}]
    }
    dict set plan east [list [lindex [dict get $plan east] 0] [expr {$x0 + $width}]]
    return $plan
}

# Column of bank pair 0 to 3, in microns: from the middle of the write
# channel west of the pair to the middle of the one east of it.
proc pair_column {plan pair} {
    set sides {{west write0} {write0 centre0} {centre1 write1} {write1 east}}
    lassign [dict get $plan [lindex $sides $pair 0]] west_x0 west_x1
    lassign [dict get $plan [lindex $sides $pair 1]] east_x0 east_x1
    set x0 [expr {$pair == 0 ? $west_x0 : ($west_x0 + $west_x1) / 2}]
    set x1 [expr {$pair == 3 ? $east_x1 : ($east_x0 + $east_x1) / 2}]
    return [list $x0 $x1]
}
