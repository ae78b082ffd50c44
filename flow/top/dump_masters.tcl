# Write each instance's master of a database, one "instance master" line each
# finish.tcl runs this on the route stage's result to carry its threshold-voltage swaps over.
read_db $::env(SOURCE_DB)
set handle [open $::env(MASTERS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $handle [list [$inst getName] [[$inst getMaster] getName]]
}
close $handle
