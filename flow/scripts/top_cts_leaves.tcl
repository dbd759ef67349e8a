# register leaves bounded in span
# The builder leaves a few sinks outside its 50 um clusters, and a leaf that spans two blocks clocks its far
# registers late once routed. Every leaf whose registers span more than 60 um of half-perimeter is split into
# compact groups, and each group gets a copy of the leaf's driver at its centre, fed from the same nets as
# the driver, so that the groups stay at the leaf's depth in the tree.
set block [ord::get_db_block]
set leaf_span_limit 60.0

proc hlu_leaf_register {inst} {
  return [regexp {^(SDFH|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# {x y iterm} of every load of a clock net that only drives register clock pins, else empty
proc hlu_leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![hlu_leaf_register $inst] || [[$iterm getMTerm] getName] ne "CLK"} {
      return {}
    }
    set box [$iterm getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  return $sinks
}

proc hlu_leaf_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# the register leaves' driver and sinks
proc hlu_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} continue
    set sinks [hlu_leaf_sinks $net]
    if {[llength $sinks] > 0} {
      lappend leaves [list $net $driver $sinks]
    }
  }
  return $leaves
}

proc hlu_leaf_histogram {label} {
  set bins {20 40 60 80 100 150 1e9}
  set counts [lrepeat [llength $bins] 0]
  set worst 0.0
  set leaves [hlu_leaves]
  foreach leaf $leaves {
    set span [hlu_leaf_span [lindex $leaf 2]]
    set worst [expr {max($worst, $span)}]
    for {set bin 0} {$span > [lindex $bins $bin]} {incr bin} {}
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  utl::report [format "clock: %s %d register leaves, largest span %.1f um; up to 20/40/60/80/100/150 um and over: %s" \
    $label [llength $leaves] $worst [join $counts /]]
}

# groups of at most the limit, cut at the widest gap along the longer side
proc hlu_leaf_groups {sinks limit} {
  if {[llength $sinks] < 2 || [hlu_leaf_span $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [hlu_leaf_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [hlu_leaf_groups [lrange $sorted $cut end] $limit]]
}

proc hlu_leaf_centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 0]}]
    set y [expr {$y + [lindex $sink 1]}]
  }
  return [list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]]
}

hlu_leaf_histogram "before splitting,"

# the driver keeps the largest group and moves to its centre; each other group gets a copy of it
set split_leaves 0
set copies 0
foreach leaf [hlu_leaves] {
  lassign $leaf net driver sinks
  if {[hlu_leaf_span $sinks] <= $leaf_span_limit} continue
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
    [hlu_leaf_groups $sinks [expr {$leaf_span_limit - 10.0}]]]
  set inst [$driver getInst]
  $inst setLocation {*}[hlu_leaf_centre [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    set name "clk_leaf_split_$copies"
    incr copies
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    $copy setLocation {*}[hlu_leaf_centre $group]
    $copy setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $output
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $output
    }
  }
  incr split_leaves
}
utl::report "clock: $split_leaves register leaves over $leaf_span_limit um split, $copies driver copies added"

hlu_leaf_histogram "after splitting,"
