# Hold-buffer naming fault

read_db $env(FAULT_SOURCE_DB)
set block [ord::get_db_block]

# Rename every hold buffer, as a repair that names them differently would
set count 0
foreach inst [$block getInsts] {
    set path [split [$inst getName] /]
    if {[regexp {^hold([0-9]+)$} [lindex $path end] -> number]} {
        $inst rename [join [lreplace $path end end delay_fix$number] /]
        incr count
    }
}
puts "fault: renamed $count hold buffers to delay_fix<N>"

write_db $env(FAULT_DB)
