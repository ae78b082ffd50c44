# SLVT share of the standard cells

set limit 32.0

proc finish {verdict text} {
  puts "vt_share: $verdict $text"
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
  puts "vt_share: reading $::env(ODB)"
  if {[catch {read_db $::env(ODB)} message]} {
    finish FAIL "cannot read $::env(ODB): $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish FAIL "the database holds no block"
}

# Count the cells by flavour
# Fill, tap and decap cells and every macro or hardened block are left out.
array set count {R 0 L 0 SL 0}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]
      || ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    incr skipped
    continue
  }
  incr count($flavour)
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
puts "vt_share: [$block getName], $total standard cells, $skipped fill, tap, decap and macro instances left out"
if {$total == 0} {
  finish FAIL "no standard cell found"
}
foreach flavour {R L SL} label {RVT LVT SLVT} {
  puts [format "vt_share: %-4s %7d  %5.1f%%" $label $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}

# Judge
set share [expr {100.0 * $count(SL) / $total}]
set text [format "SLVT share %.2f%% of %d cells (limit %.0f%%)" $share $total $limit]
finish [expr {$share <= $limit ? "PASS" : "FAIL"}] $text
