# Hand-off abstract

read_db $env(HANDOFF_DB)
set block [ord::get_db_block]

# Check that met5 holds nothing but the supply pins
set pins {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "met5"} {
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set stray 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            set inside 0
            foreach pin $pins {
                lassign $pin x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} { set inside 1; break }
            }
            if {!$inside} { incr stray }
        }
    }
}
if {$stray} { error "handoff: $stray met5 shapes lie outside the supply pins" }
puts "handoff: met5 holds [llength $pins] supply pin shapes and nothing else"

# Cover every occupied layer with one obstruction
# The form with each shape bloated came to 26 MB here.
set lef $env(HANDOFF_OUT)/rubicon_sfp.lef
write_abstract_lef -bloat_occupied_layers $lef.tmp

# Take met5 out of the obstruction
# It carries only the supply pins, which the chip's met5 grid must reach.
set input [open $lef.tmp r]
set output [open $lef w]
set section ""
set dropped 0
while {[gets $input line] >= 0} {
    switch -regexp -- $line {
        {^  OBS} { set section obs }
        {^  END\s*$} { set section "" }
        {^\s+LAYER met5 ;} { if {$section ne ""} { set section met5; incr dropped; continue } }
        {^\s+LAYER } { if {$section ne ""} { set section obs } }
    }
    if {$section eq "met5"} continue
    puts $output $line
}
close $input
close $output
file delete $lef.tmp
if {$dropped != 1} { error "handoff: expected one met5 obstruction in the abstract, found $dropped" }
puts "handoff: wrote rubicon_sfp.lef"
