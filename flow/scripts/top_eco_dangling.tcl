# Buffers and inverters that an ECO's edits left without a load (a clock buffer whose registers all moved to
# other leaves, for one), removed with their output nets, again until none is left; the detailed router stops
# on the pin of such a net when it keeps guides (DRT-0222). A net left with its driver alone whose driver is
# not a buffer or an inverter is listed, not changed.
proc eco_remove_dangling_buffers {block} {
  set removed 0
  set listed {}
  while 1 {
    set found {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [llength [$net getBTerms]] > 0} continue
      set iterms [$net getITerms]
      if {[llength $iterms] != 1} continue
      set iterm [lindex $iterms 0]
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend found [list $inst $net]
      } elseif {[lsearch -exact $listed [$net getName]] < 0} {
        lappend listed [$net getName]
        utl::report "dangling: net [$net getName] has its driver [$inst getName] ($master) alone; left as it is"
      }
    }
    if {[llength $found] == 0} break
    foreach pair $found {
      lassign $pair inst net
      utl::report "dangling: [$inst getName] ([[$inst getMaster] getName]) drives no load; removed with [$net getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  utl::report "dangling: $removed buffers and inverters without a load removed"
  return $removed
}
