# Hold buffer area

set limit 10.0

proc finish {verdict text} {
  puts "hold_buffers: $verdict $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Read the database
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(ODB)]} {
    finish FAIL "no database: set ODB or pass -db"
  }
  if {![file isfile $::env(ODB)]} {
    finish FAIL "missing $::env(ODB)"
  }
  puts "hold_buffers: reading $::env(ODB)"
  if {[catch {read_db $::env(ODB)} message]} {
    finish FAIL "cannot read $::env(ODB): $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish FAIL "the database holds no block"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Sum the areas
# Hold buffers are the cells that repair_timing -hold names hold*, and every HB* delay cell.
# Fill, tap and decap cells and every macro or hardened block are left out.
set total 0.0
set hold 0.0
set buffers 0
set delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![string match *_ASAP7_75t_* $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  set total [expr {$total + $area}]
  if {[string match HB* $name]} {
    incr delay_cells
  } elseif {[string match hold* [$inst getName]]} {
    incr buffers
  } else {
    continue
  }
  set hold [expr {$hold + $area}]
}
puts [format "hold_buffers: %s, %.1f um2 of standard cells" [$block getName] $total]
puts "hold_buffers: $buffers hold* buffers, $delay_cells HB* delay cells"
if {$total == 0} {
  finish FAIL "no standard cell found"
}
if {$buffers + $delay_cells == 0} {
  puts "hold_buffers: note: no hold buffer found, so the database may come from before hold repair"
}

# Judge
set share [expr {100.0 * $hold / $total}]
set text [format "hold buffers %.1f um2, %.2f%% of the standard-cell area (limit under %.0f%%)" $hold $share $limit]
finish [expr {$share < $limit ? "PASS" : "FAIL"}] $text
