# clock wires estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# the partitions' clock pins leave the clock net while the register tree is built, so that the builder makes no
# macro tree for them; the post-tree hook gives them a trunk of their own
set block [ord::get_db_block]
set ::hlu_partition_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::hlu_partition_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::report "clock: [llength $::hlu_partition_clock_pins] partition clock pins held off the register tree"
