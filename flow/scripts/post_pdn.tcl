# Share of routing tracks taken by the straps, held to the specification's limits

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

foreach {layer_name limit} {M6 0.20 M7 0.30} {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]

  # A track is taken where a wire of least width on it would come closer to a
  # strap than the least spacing.
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box isVia]} {
          continue
        }
        if {$horizontal} {
          lappend spans [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
        } else {
          lappend spans [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        }
      }
    }
  }

  set taken 0
  set used 0
  set spans [lsort -integer -index 0 $spans]
  foreach track $tracks {
    if {$horizontal && ($track < [$core yMin] || $track > [$core yMax])} {
      continue
    }
    if {!$horizontal && ($track < [$core xMin] || $track > [$core xMax])} {
      continue
    }
    incr used
    foreach span $spans {
      if {[lindex $span 0] > $track} {
        break
      }
      if {[lindex $span 1] > $track} {
        incr taken
        break
      }
    }
  }
  set share [expr {double($taken) / $used}]
  puts [format "Grid: straps take %d of %d %s tracks (%.1f%%, limit %.0f%%)" \
    $taken $used $layer_name [expr {100 * $share}] [expr {100 * $limit}]]
  if {$share > $limit} {
    utl::error FLW 931 "Straps on $layer_name take more tracks than the specification allows."
  }
}

# every shape joined, and every macro pin reached by its supply
foreach net {VDD VSS} {
  log_cmd check_power_grid -net $net -floorplanning
}
