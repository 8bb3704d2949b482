# Outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area, cells and macros
# Flops count at the size of their scan twin, since they become scan flops
# right after the floorplan.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QN?x([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge size flavor]} {
    set twin [$db findMaster SDF${edge}x${size}_$flavor]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core at the starting utilization inside an outline 1.5 times as wide as tall
# With a margin m all round, (1.5 h - 2 m) (h - 2 m) = core area for a die
# height h.
set utilization [expr {$::env(TRC_UTILIZATION) / 100.0}]
set width_over_height $::env(TRC_WIDTH_OVER_HEIGHT)
set margin $::env(TRC_CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a $width_over_height
set b [expr {-2.0 * $margin * ($a + 1)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# The die-area goal was set at the RTL freeze from the outline at 60%.
# Where the netlist has grown since, the outline stays at the goal and the
# starting utilization rises by that share, and the rows and sites below
# are rounded down so that the die stays inside it.
set capped [expr {$a * $die_height * $die_height > $::env(TRC_DIE_AREA_MAX)}]
if {$capped} {
  set die_height [expr {sqrt($::env(TRC_DIE_AREA_MAX) / $a)}]
}
set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {$a * $die_height - 2 * $margin}]

# whole rows and sites
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
if {$capped} {
  set rows [expr {int(floor($core_height / $row_height))}]
  set sites [expr {int(floor($core_width / $site_width))}]
} else {
  set rows [expr {int(round($core_height / $row_height))}]
  set sites [expr {int(round($core_width / $site_width))}]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

# The margin is a whole number of rows and of M1 and M3 track pitches, so the
# kit's track pattern stays in step with the rows.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um (%.4f), core %.3f x %.3f um (%d rows), %.1f%% utilization" \
  $cell_area $macro_area $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
