# Clock arrival at the port registers

source $::env(FLOW_ROOT)/scripts/check_session.tcl

# A port register may lie at most this far from its clock's mean arrival:
# 3% of the period or 0.5 ns, whichever is smaller. Sign-off allows 3% or
# 500 ps in a block with macros, so a pass here passes it however that rule
# is read. For core_clk this is 0.38 ns, the setup uncertainty, out of the
# 7.18 ns and 6.58 ns that the port budgets leave inside the block.
proc window_ns {period} {
    return [expr {min(0.03 * $period, 0.5)}]
}

set corners {slow fast}
set path_cap 1000

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Edge of the clock pin that launches the register, or "" for a clock gate
proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set found [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $found
}

# Insertion delay of the pin's active edge, by clock and corner: the middle
# between the earliest and the latest arrival, counted from the source edge
proc insertion {pin edge} {
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> corner clock mark kind]} continue
            if {$kind ne "prop"} { error "clock $clock is ideal at [get_full_name $pin]" }
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            dict lappend arrivals [list $clock $corner] \
                [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
        }
        $paths finish
    }
    set found {}
    dict for {key times} $arrivals {
        dict set found {*}$key [ns [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

if {[catch {
    if {![open_check_timing]} { error "the clocks have no tree yet, so there is no insertion delay to measure" }
    report_slack
    if {abs([sta::time_sta_ui 1e-9] - 1.0) > 1e-6} { error "the session's time unit is not ns" }

    # Measure every register of each clock, macros and clock gates aside
    set macros {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isBlock]} { lappend macros [$master getName] }
        }
    }
    set latency {}
    set registers 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $macros} continue
        set name [get_full_name [$pin instance]]
        set edge [active_edge $pin]
        if {$edge eq ""} continue
        set times [insertion $pin $edge]
        if {![dict size $times]} { error "no clock arrival found at [get_full_name $pin]" }
        dict for {clock by_corner} $times {
            dict for {corner time} $by_corner {
                dict set latency $clock $corner $name $time
            }
        }
        incr registers
    }
    puts "port_clocks: $registers registers measured on [llength [dict keys $latency]] clocks"

    # Find the registers that capture from an input port
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
    }
    set port_registers {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        if {![$end is_check] || [$end is_path_delay] || [$end check_role] ne "setup"} continue
        set port [get_full_name [[[$end path] start_path] pin]]
        dict lappend port_registers [get_full_name [[$end pin] instance]] "from $port"
    }

    # Find the registers that launch into an output port
    set path_counts {}
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count $path_cap -unique_paths_to_endpoint] {
        if {![$end is_output_delay]} continue
        set port [get_full_name [$end pin]]
        dict incr path_counts $port
        set name [get_full_name [[[[$end path] start_path] pin] instance]]
        if {![dict exists $port_registers $name] || "to $port" ni [dict get $port_registers $name]} {
            dict lappend port_registers $name "to $port"
        }
    }
    dict for {port count} $path_counts {
        if {$count >= $path_cap} { error "$port has $count or more paths, more than this check lists" }
    }
    if {![dict size $port_registers]} { error "no register lies on a port path" }

    # Refuse port path ends that are no measured register, such as a macro
    set unmeasured {}
    dict for {name ports} $port_registers {
        set found 0
        dict for {clock by_corner} $latency {
            if {[dict exists $by_corner slow $name]} { set found 1 }
        }
        if {!$found} { lappend unmeasured "$name ([lindex $ports 0])" }
    }
    if {[llength $unmeasured]} {
        error "[llength $unmeasured] port path ends are no measured register: [lrange $unmeasured 0 9]"
    }
    puts "port_clocks: [dict size $port_registers] port registers"

    # Compare each clock's port registers with its mean at each corner
    set results {}
    dict for {clock by_corner} $latency {
        set period [get_property [get_clocks $clock] period]
        set window [window_ns $period]
        foreach corner $corners {
            if {![dict exists $by_corner $corner]} { error "$clock has no arrivals at the $corner corner" }
            set times [dict get $by_corner $corner]
            set values [dict values $times]
            set average [mean $values]
            set reference [mean_clock_arrival $clock $corner]
            if {abs($average - $reference) > 0.001} {
                error [format "%s mean %.4f ns at %s differs from the SDC's %.4f ns" $clock $average $corner $reference]
            }
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts [format "port_clocks: %s %s: %d registers, insertion %.3f to %.3f ns, spread %.3f ns, mean %.3f ns" \
                $clock $corner [llength $values] $low $high [expr {$high - $low}] $average]

            set port_times {}
            dict for {name ports} $port_registers {
                if {![dict exists $times $name]} continue
                set time [dict get $times $name]
                set distance [expr {$time - $average}]
                dict set port_times $name $time
                lappend results [list $clock $corner $name $time $distance [join $ports {, }]]
            }
            if {![dict size $port_times]} {
                puts "port_clocks: $clock $corner: no port registers"
                continue
            }
            set port_values [dict values $port_times]
            set port_low [tcl::mathfunc::min {*}$port_values]
            set port_high [tcl::mathfunc::max {*}$port_values]
            set farthest 0.0
            dict for {name time} $port_times {
                if {abs($time - $average) >= abs($farthest)} {
                    set farthest [expr {$time - $average}]
                    set worst $name
                }
            }
            puts [format "port_clocks: %s %s: %d port registers, insertion %.3f to %.3f ns, spread %.3f ns" \
                $clock $corner [dict size $port_times] $port_low $port_high [expr {$port_high - $port_low}]]
            dict set verdicts "$clock $corner" [list $farthest $window $worst]
        }
    }
    if {![info exists verdicts]} { error "no port register belongs to a measured clock" }
} message]} {
    puts "port_clocks: FAIL can't compute the arrivals: $message"
    exit 1
}

# Keep every port register's distance from its mean
if {[info exists ::env(CHECK_OUT)]} {
    file mkdir $::env(CHECK_OUT)
    set table [open $::env(CHECK_OUT)/port_registers.tsv w]
    puts $table "clock\tcorner\tregister\tinsertion_ns\tfrom_mean_ns\tports"
    foreach row [lsort -real -decreasing -index 4 [lsort -index 2 $results]] {
        lassign $row clock corner name time distance ports
        puts $table [format "%s\t%s\t%s\t%.4f\t%+.4f\t%s" $clock $corner $name $time $distance $ports]
    }
    close $table
    puts "port_clocks: wrote $::env(CHECK_OUT)/port_registers.tsv"
}

# Print the farthest port registers of each clock and corner
set failed 0
foreach key [dict keys $verdicts] {
    lassign [dict get $verdicts $key] distance window worst
    lassign $key clock corner
    set ranked {}
    foreach row $results {
        if {[lindex $row 0] eq $clock && [lindex $row 1] eq $corner} {
            lappend ranked [list [expr {abs([lindex $row 4])}] {*}$row]
        }
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set outside 0
    foreach row $ranked {
        if {[lindex $row 0] > $window} { incr outside }
    }
    foreach row [lrange $ranked 0 4] {
        puts [format "port_clocks:   %+.3f ns %s (%s)" [lindex $row 5] [lindex $row 3] [lindex $row 6]]
    }
    set ok [expr {abs($distance) <= $window}]
    if {!$ok} { incr failed }
    puts [format "port_clocks: %s %s %s: farthest port register %+.3f ns from the mean (%s), %d outside %.3f ns" \
        [expr {$ok ? "PASS" : "FAIL"}] $clock $corner $distance $worst $outside $window]
}
if {$failed} { exit 1 }
