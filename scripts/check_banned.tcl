# Banned cells

source $::env(FLOW_ROOT)/scripts/check_session.tcl

if {[catch {
    set patterns [check_setting CHECK_PATTERNS]
    open_check_database

    # Count the instances of each banned master
    set found [dict create]
    set total 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        incr cells
        foreach pattern $patterns {
            if {[string match $pattern $master]} {
                dict lappend found $master [$inst getName]
                incr total
                break
            }
        }
    }
    if {$cells == 0} { error "the database holds no instance" }
} message]} {
    puts "banned: FAIL can't search the database: $message"
    exit 1
}

# Print each banned master in use
dict for {master names} $found {
    puts [format "banned: %5d %s, such as %s" [llength $names] $master [lindex $names 0]]
}
if {$total} {
    puts "banned: FAIL $total banned instances among $cells"
    exit 1
}
puts "banned: PASS no instance of [join $patterns {, }] among $cells"
