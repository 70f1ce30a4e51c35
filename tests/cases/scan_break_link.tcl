# Scan chain faults for the shift simulation

read_db $env(SCAN_FAULT_SOURCE_DB)
set block [ord::get_db_block]
set chain $env(SCAN_FAULT_CHAIN)

# Find the flops and lockup latches of the chain from the chain file
set names {}
set lockups {}
set stream [open $env(SCAN_CHAIN_FILE)]
while {[gets $stream line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] ne $chain} continue
    if {[lindex $fields 2] eq "flop"} { lappend names [lindex $fields 4] }
    if {[lindex $fields 2] eq "lockup"} { lappend lockups [lindex $fields 4] }
}
close $stream
if {[llength $names] < 300} { error "fault: chain $chain has [llength $names] flops, too few to break" }
set first [$block findInst [lindex $names 100]]
set second [$block findInst [lindex $names 200]]
if {$first eq "NULL" || $second eq "NULL"} { error "fault: flops of chain $chain are not in the database" }

switch $env(SCAN_FAULT) {
    swap {
        # Swap the scan inputs of flops 100 and 200, which leaves 100 to 199 in a loop of their own
        set first_net [[$first findITerm SCD] getNet]
        set second_net [[$second findITerm SCD] getNet]
        [$first findITerm SCD] disconnect
        [$second findITerm SCD] disconnect
        [$first findITerm SCD] connect $second_net
        [$second findITerm SCD] connect $first_net
        puts "fault: chain $chain, scan inputs of [$first getName] and [$second getName] swapped"
    }
    cut {
        # Leave the scan input of flop 100 open
        [$first findITerm SCD] disconnect
        puts "fault: chain $chain, scan input of [$first getName] cut"
    }
    lockup {
        # Bypass the chain's first lockup latch
        if {[llength $lockups] == 0} { error "fault: chain $chain has no lockup latch" }
        set latch [$block findInst [lindex $lockups 0]]
        set launch_net [[$latch findITerm D] getNet]
        foreach pin [[[$latch findITerm Q] getNet] getITerms] {
            if {[$pin isOutputSignal]} continue
            $pin disconnect
            $pin connect $launch_net
        }
        puts "fault: chain $chain, lockup latch [$latch getName] bypassed"
    }
    default {
        error "fault: SCAN_FAULT is $env(SCAN_FAULT), not swap, cut or lockup"
    }
}

write_db $env(SCAN_FAULT_DB)
