# clock wires estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# the SRAM clock pins leave the clock net while the tree is built, so that the builder makes no macro tree for them;
# the post-tree hook hangs them on the register tree
set block [ord::get_db_block]
set ::hlu_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::hlu_sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::report "clock: [llength $::hlu_sram_clock_pins] SRAM clock pins held off the tree"
