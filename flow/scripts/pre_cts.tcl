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
