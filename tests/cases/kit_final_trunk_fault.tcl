# Trunk rule fault

read_db $env(FAULT_SOURCE_DB)
set block [ord::get_db_block]

# Take the first ruled net off its rule
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} break
}
set rule [[$net getNonDefaultRule] getName]
$net setNonDefaultRule NULL
puts "fault: took [$net getName] off rule $rule"

write_db $env(FAULT_DB)
