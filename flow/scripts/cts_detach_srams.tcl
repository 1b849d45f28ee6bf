# SRAM clock pins off the tree

# Take every macro clock pin off its net before the tree is built. The tree
# builder would otherwise give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. cts_repair.tcl hangs them on the register tree.
set ::srf_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 841 "macro [$inst getName] has no connected clk pin"
  }
  lappend ::srf_sram_clocks $pin
  $pin disconnect
}
puts "Detached [llength $::srf_sram_clocks] SRAM clock pins from the tree"
