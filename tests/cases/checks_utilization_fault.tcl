# Utilization fault

read_db $env(FAULT_SOURCE_DB)
set block [ord::get_db_block]

# Drop the rows and the core, as in a database written before the floorplan
set rows [llength [$block getRows]]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
$block setCoreArea [odb::Rect]
puts "fault: removed $rows rows and the core area"

write_db $env(FAULT_DB)
