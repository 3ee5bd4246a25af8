# =============================================================================
# clock_nets.tcl : clock nets whose wiring or pins the ECO changed
# =============================================================================
# START_DB=build/alder_cce/final.odb ECO_DB=build/alder_cce_eco/final.odb openroad -exit clock_nets.tcl
proc wires {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set result [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set wire [$net getWire]
    set count [expr {$wire eq "NULL" ? 0 : [$wire count]}]
    dict set result [$net getName] [list $count [llength [$net getITerms]]]
  }
  return $result
}
set start [wires $::env(START_DB)]
set eco [wires $::env(ECO_DB)]
set changed 0
dict for {name figures} $eco {
  if {![dict exists $start $name]} { puts "new clock net $name $figures"; incr changed; continue }
  if {[dict get $start $name] ne $figures} {
    puts "changed $name: wire records and pins [dict get $start $name] -> $figures"
    incr changed
  }
}
puts "clock nets: [dict size $start] in the start, [dict size $eco] in the ECO, $changed changed"
