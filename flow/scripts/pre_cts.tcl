# SRAM clock pins leave the tree, so that no separate macro tree is built
set ::trc_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::trc_sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "Clock: [llength $::trc_sram_clocks] SRAM clock pins held out of the tree"

# clock gates by their registers
# The placer puts a clock gate by its enable logic, up to 170 um from the
# centre of its registers, and the tree below it then starts with long wires
# whose far leaves came 38 ps after the mean arrival (run19). A gate more
# than 20 um from the centre of its registers moves there before the tree
# is built, and the enable path is repaired with the built tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  lassign [$inst getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) > 20 * $dbu} {
    $inst setLocation $centre_x $centre_y
    incr moved
  }
}
puts "Clock: $moved clock gates moved to the centre of their registers"
detailed_placement
check_placement
