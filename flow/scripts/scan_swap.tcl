# Plain flip-flops become scan flip-flops, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ASAP7's SDFH and SDFL have only QN. A flop with Q alone keeps its function
# through an inverter after the twin's QN.
set swapped 0
set inverted 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])Q(N?)x([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge has_qn size flavor]} {
    error "scan_swap: $master_name ([$flop getName]) has no scan twin"
  }
  set twin [$db findMaster SDF${edge}x${size}_$flavor]
  if {$twin eq "NULL"} {
    error "scan_swap: SDF${edge}x${size}_$flavor is not in the libraries"
  }

  # new flop beside the old one
  set name [$flop getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}.scan_twin"]
  if {[$flop isPlaced]} {
    $scan_flop setOrient [$flop getOrient]
    $scan_flop setLocation {*}[$flop getLocation]
    $scan_flop setPlacementStatus [$flop getPlacementStatus]
  }

  # same data and clock, scan enable on
  [$scan_flop findITerm D] connect [[$flop findITerm D] getNet]
  [$scan_flop findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$scan_flop findITerm SE] connect $scan_enable

  # output, where anything reads it
  set output_pin [expr {$has_qn eq "N" ? "QN" : "Q"}]
  set output_net [[$flop findITerm $output_pin] getNet]
  if {$output_net ne "NULL" && $has_qn eq "N"} {
    [$scan_flop findITerm QN] connect $output_net
  }
  if {$output_net ne "NULL" && $has_qn eq ""} {
    set inverted_net [odb::dbNet_create $block "${name}.qn"]
    [$scan_flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$flavor] "${name}.q_inverter"]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
  }

  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}

puts "scan_swap: $swapped flip-flops swapped to scan flip-flops, $inverted of them with an output inverter"
