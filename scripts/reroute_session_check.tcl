# Route an unchanged routed database again in a new OpenROAD session
#
# A diagnostic for the ECO's routing stage: it shows what a new router
# session does to wires that nothing has changed. It reads ROUTED_DB, routes
# it globally for guides, clears the wires of the nets on a non-default
# rule (as the ECO's routing stage does with KIT_ECO_REROUTE=changed), and
# runs two iterations of the detailed router, clearing the net of any pin
# that loses its access point (DRT-1231) and starting again, six starts at
# most. Markers go to DRC_REPORT. Run from the project's root:
#
#   ROUTED_DB=build/route/6_final.odb DRC_REPORT=build/reroute_check.rpt \
#       openroad -no_init -exit -threads 6 scripts/reroute_session_check.tcl

read_db $env(ROUTED_DB)
source flow/route_common.tcl
set ::env(MIN_ROUTING_LAYER) met1
set ::env(MAX_ROUTING_LAYER) met4
route_settings
set block [ord::get_db_block]
global_route
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
puts "reroute_check: wires of $cleared ruled nets cleared"
for {set attempt 1} {$attempt <= 6} {incr attempt} {
    set log $env(DRC_REPORT).attempt$attempt.log
    set command [list detailed_route -output_drc $env(DRC_REPORT) -droute_end_iter 1 -verbose 1]
    if {![catch {tee -file $log $command} message]} {
        puts "reroute_check: [drt::detailed_route_num_drvs] markers after two iterations, start $attempt"
        exit 0
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set found 0
    foreach {-> name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set net [[$block findITerm $name] getNet]
        odb::dbWire_destroy [$net getWire]
        puts "reroute_check: $name has no access point, [$net getName] cleared"
        incr found
    }
    if {!$found} { error "reroute_check: the router stopped: $message" }
}
error "reroute_check: the router did not finish in six starts"
