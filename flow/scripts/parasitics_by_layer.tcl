# Extracted wire capacitance of a routed DEF, for the block and by layer for chosen nets
source [file join [file dirname [info script]] extract.tcl]

set block [ord::get_db_block]

# block totals
# Each coupling capacitance counts in both of its nets, as in the SPEF's net totals.
set ground 0.0
set coupling 0.0
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set ground [expr {$ground + [$net getTotalCapacitance]}]
  set coupling [expr {$coupling + [$net getTotalCouplingCap]}]
  incr count
}
puts [format "block: %d signal nets, ground %.2f pF, coupling %.2f pF, total %.2f pF" \
  $count [expr {$ground / 1000}] [expr {$coupling / 1000}] [expr {($ground + $coupling) / 1000}]]

# chosen nets by layer
# A segment's capacitance includes the coupling at its end node, and a via's
# segment takes the name of the two layers that it joins.
set names {}
if {[info exists ::env(PARASITIC_NETS)]} {
  set names $::env(PARASITIC_NETS)
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    puts stderr "parasitics_by_layer: no net $name"
    exit 1
  }
  set wire [$net getWire]
  set resistance [dict create]
  set capacitance [dict create]
  foreach segment [$net getRSegs] {
    set shape [$wire getShape [$segment getShapeId]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$shape getVia]
      }
      set layer "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {![dict exists $resistance $layer]} {
      dict set resistance $layer 0.0
      dict set capacitance $layer 0.0
    }
    dict set resistance $layer [expr {[dict get $resistance $layer] + [$segment getResistance 0]}]
    dict set capacitance $layer [expr {[dict get $capacitance $layer] + [$segment getCapacitance 0 1]}]
  }
  set total_r [$net getTotalResistance]
  set total_c [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
  puts [format "net %s: C %.2f fF (coupling %.2f fF), R %.1f ohm" \
    $name $total_c [$net getTotalCouplingCap] $total_r]
  foreach layer [lsort [dict keys $resistance]] {
    set c [dict get $capacitance $layer]
    set r [dict get $resistance $layer]
    puts [format "  %-8s C %8.3f fF %5.1f%%   R %8.1f ohm %5.1f%%" $layer \
      $c [expr {$total_c > 0 ? 100 * $c / $total_c : 0}] \
      $r [expr {$total_r > 0 ? 100 * $r / $total_r : 0}]]
  }
}
