# upper tree buffers at their loads' centre
# The builder places a branch buffer on its own grid, and a few stand far from the buffers that they drive. Such a
# net detours over the crowded band once routed, and its leaves are clocked late by up to 200 ps at FF. Every
# buffer that drives only tree cells is moved to the centre of its loads, the deepest first, so that a move is
# seen by the net above it.
set block [ord::get_db_block]
set centre_limit 20.0

proc hlu_tree_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# {depth buffer net} of every upper net, a buffer's output that drives only tree cells, below a net
proc hlu_upper_nets {net depth} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDFH|DFF|DHL|DLL)} [$master getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set loads 0
      set upper 1
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        incr loads
        set load_master [[$load getInst] getMaster]
        if {[$load_master isBlock] || [regexp {^(SDFH|DFF|DHL|DLL)} [$load_master getName]]} {
          set upper 0
        }
      }
      if {$upper && $loads > 0 && [hlu_tree_buffer $inst]} {
        lappend nets [list $depth $inst [$output getNet]]
      }
      lappend nets {*}[hlu_upper_nets [$output getNet] [expr {$depth + 1}]]
    }
  }
  return $nets
}

set clock_net [[$block findBTerm clk] getNet]
set moved 0
set worst 0.0
foreach entry [lsort -integer -decreasing -index 0 [hlu_upper_nets $clock_net 0]] {
  lassign $entry depth inst output
  set x 0
  set y 0
  set count 0
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} continue
    set box [$load getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set box [[$inst findITerm Y] getBBox]
  set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) \
    + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
  if {$distance <= $centre_limit} continue
  set worst [expr {max($worst, $distance)}]
  set origin [$inst getLocation]
  set pin [[$inst findITerm Y] getBBox]
  $inst setLocation [expr {$x - ([$pin xMin] - [lindex $origin 0])}] [expr {$y - ([$pin yMin] - [lindex $origin 1])}]
  incr moved
}
utl::report [format "clock: %d upper tree buffers moved to their loads' centre, the farthest by %.1f um" $moved $worst]
