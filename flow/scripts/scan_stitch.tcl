# Scan chains by location, after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc scan_clock_root {net} {
  global scan_roots
  set start [$net getName]
  while {![info exists scan_roots([$net getName])]} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set scan_roots([$net getName]) [[lindex $ports 0] getName]
      break
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] comes from $master_name"
    }
  }
  set scan_roots($start) $scan_roots([$net getName])
  return $scan_roots($start)
}

proc scan_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      return $pin
    }
  }
  return ""
}

# data pins that read a net, scan inputs aside
proc scan_readers {net} {
  set readers {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getName] ne "SI"} {
      lappend readers $pin
    }
  }
  return $readers
}

# A flop whose output feeds one flop's D alone, straight or through one
# gate, may be a synchronizer's first stage. The gate may be a buffer, or the
# synchronous reset of the second stage. The crossing rules allow the first
# stage no other reader, so it never ends a chain, where a port would read it.
proc scan_first_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set readers [scan_readers $net]
  if {[llength $readers] != 1} {
    return 0
  }
  set reader [lindex $readers 0]
  set cell [$reader getInst]
  set master_name [[$cell getMaster] getName]
  if {![regexp {^SDF} $master_name]} {
    set outputs {}
    foreach pin [$cell getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        lappend outputs $pin
      }
    }
    if {[llength $outputs] != 1} {
      return 0
    }
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set readers [scan_readers $net]
    if {[llength $readers] != 1} {
      return 0
    }
    set reader [lindex $readers 0]
    set master_name [[[$reader getInst] getMaster] getName]
  }
  return [expr {[regexp {^SDF} $master_name] && [[$reader getMTerm] getName] eq "D"}]
}

# One chain from its flops: up the west half of their span and back down the
# east half, so that both ends lie near the south edge with the scan ports.
proc scan_order {flops} {
  set placed {}
  foreach flop $flops {
    lappend placed [list {*}[$flop getLocation] $flop]
  }
  set placed [lsort -integer -index 0 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -increasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 2]
  }

  # no first stage at either end
  for {set first 0} {$first < [llength $order] && [scan_first_stage [lindex $order $first]]} {incr first} {}
  for {set last [expr {[llength $order] - 1}]} {$last >= 0 && [scan_first_stage [lindex $order $last]]} {incr last -1} {}
  if {$first >= $last} {
    error "scan_stitch: no chain ends outside synchronizers among [llength $order] flops"
  }
  set head [lindex $order $first]
  set tail [lindex $order $last]
  set order [lreplace $order $last $last]
  set order [lreplace $order $first $first]
  return [list $head {*}$order $tail]
}

# scan flops by clock
set scan_enable [[$block findBTerm scan_en] getNet]
set clk_flops {}
set pclk_flops {}
foreach cell [$block getInsts] {
  set master_name [[$cell getMaster] getName]
  if {[string match DFF* $master_name]} {
    error "scan_stitch: [$cell getName] is still a plain $master_name"
  }
  if {![string match SDF* $master_name]} {
    continue
  }
  if {![$cell isPlaced]} {
    error "scan_stitch: [$cell getName] is not placed"
  }
  set enable_net [[$cell findITerm SE] getNet]
  if {$enable_net eq "NULL"} {
    [$cell findITerm SE] connect $scan_enable
  } elseif {$enable_net ne $scan_enable} {
    error "scan_stitch: SE of [$cell getName] is on [$enable_net getName]"
  }
  switch [scan_clock_root [[$cell findITerm CLK] getNet]] {
    clk {lappend clk_flops $cell}
    pclk {lappend pclk_flops $cell}
    default {error "scan_stitch: [$cell getName] is clocked from neither clk nor pclk"}
  }
}

# Chains 0 to 15 share the clk flops in stripes from west to east, in the
# order of the scan ports along the south edge. Chain 16 takes the pclk flops.
set chains {}
set count [llength $clk_flops]
set by_x [lsort -integer -index 0 [lmap flop $clk_flops {list [lindex [$flop getLocation] 0] $flop}]]
for {set chain 0} {$chain < 16} {incr chain} {
  set stripe [lrange $by_x [expr {$chain * $count / 16}] [expr {($chain + 1) * $count / 16 - 1}]]
  lappend chains [scan_order [lmap entry $stripe {lindex $entry 1}]]
}
lappend chains [scan_order $pclk_flops]

# stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report_file scan_chains.txt
if {[info exists ::env(REPORTS_DIR)]} {
  set report_file $::env(REPORTS_DIR)/scan_chains.txt
}
set report [open $report_file w]
puts $report "# chain position instance (each stage passes on the complement from QN)"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]

  # scan_in to the first flop, behind the port buffer if the flow has put one
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set readers [scan_readers $input_net]
  if {[llength $readers] == 1 && [string match BUF* [[[[lindex $readers 0] getInst] getMaster] getName]]} {
    set input_net [[[lindex $readers 0] getInst] findITerm Y] getNet]
    set readers [scan_readers $input_net]
  }
  if {[llength $readers] > 0} {
    error "scan_stitch: scan_in\[$chain\] already drives logic"
  }
  set previous $input_net
  set position 0
  set wire 0
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output_net [[$flop findITerm QN] getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "[$flop getName].scan_qn"]
      [$flop findITerm QN] connect $output_net
    }
    set previous $output_net
    lassign [$flop getLocation] x y
    if {$position > 0} {
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    lassign [list $x $y] last_x last_y
    puts $report "$chain $position [$flop getName]"
    incr position
  }

  # last flop to scan_out through a port buffer, in place of the RTL's tie
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [scan_driver $output_net]
  set buffer ""
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set output_net [[$buffer findITerm A] getNet]
    set driver [scan_driver $output_net]
  }
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]
      || [llength [scan_readers $output_net]] > ($buffer ne "")} {
    error "scan_stitch: scan_out\[$chain\] is not tied off alone as the RTL leaves it"
  }
  odb::dbInst_destroy [$driver getInst]
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    [$buffer findITerm A] disconnect
    odb::dbNet_destroy $output_net
  }
  [$buffer findITerm A] connect $previous
  set microns [expr {$wire / double([$block getDbUnitsPerMicron])}]
  puts [format "scan_stitch: chain %d has %d flops and %.0f um between them" $chain [llength $flops] $microns]
}
close $report
