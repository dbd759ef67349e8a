# scan chains reordered along the clock leaves
# The chains are stitched by location at global placement, before the tree exists, so most hops join registers
# on different leaves, and each such hop needs hold delay for the derates on the clock paths that the two
# registers do not share. Each chain keeps its flops and ports, and is stitched again leaf by leaf.
set block [ord::get_db_block]

proc hlu_scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the flop behind a scan input, through buffers; empty at a port or a partition
proc hlu_scan_previous {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [hlu_scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      return $inst
    }
    if {[$master isBlock] || ![string match BUF* [$master getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# a chain's flops from scan_out back to scan_in, and the pin that the last flop drives
proc hlu_scan_chain {port} {
  set net [$port getNet]
  set sink $port
  for {set depth 0} {1} {incr depth} {
    if {$net eq "NULL" || $depth == 64} {
      return {}
    }
    set driver [hlu_scan_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} break
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return {}
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  set flops {}
  while {$inst ne ""} {
    set flops [linsert $flops 0 $inst]
    set inst [hlu_scan_previous [[$inst findITerm SI] getNet]]
  }
  return [list $flops $sink]
}

proc hlu_scan_leaf {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc hlu_scan_length {flops} {
  set total 0
  set longest 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    lassign [[lindex $flops $index] getLocation] x y
    lassign [[lindex $flops [expr {$index - 1}]] getLocation] previous_x previous_y
    set hop [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    incr total $hop
    set longest [expr {max($longest, $hop)}]
  }
  return [list $total $longest]
}

proc hlu_scan_leaf_hops {flops} {
  set hops 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[hlu_scan_leaf [lindex $flops $index]] ne [hlu_scan_leaf [lindex $flops [expr {$index - 1}]]]} {
      incr hops
    }
  }
  return $hops
}

# units: a synchroniser's two stages stay together, led by the first stage's leaf
# Leaves follow the placed stitch's path by their centres, east along the lower half of the chain's strip and
# back west along the upper half, and units run in the same direction within a leaf.
proc hlu_scan_order {flops} {
  set units [dict create]
  set ys {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    set unit [list $flop]
    if {[string match */first_q* [$flop getName]] && $index + 1 < [llength $flops]} {
      incr index
      lappend unit [lindex $flops $index]
    }
    lassign [$flop getLocation] x y
    dict lappend units [hlu_scan_leaf $flop] [list $x $y $unit]
    lappend ys $y
  }
  set middle [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set east {}
  set west {}
  dict for {leaf entries} $units {
    set x 0.0
    set y 0.0
    foreach entry $entries {
      set x [expr {$x + [lindex $entry 0]}]
      set y [expr {$y + [lindex $entry 1]}]
    }
    set x [expr {$x / [llength $entries]}]
    if {$y / [llength $entries] < $middle} {
      lappend east [list $x $leaf]
    } else {
      lappend west [list $x $leaf]
    }
  }
  set order {}
  foreach leaf [lsort -real -index 0 $east] {
    foreach entry [lsort -integer -index 0 [dict get $units [lindex $leaf 1]]] {
      lappend order [lindex $entry 2]
    }
  }
  foreach leaf [lsort -real -decreasing -index 0 $west] {
    foreach entry [lsort -integer -decreasing -index 0 [dict get $units [lindex $leaf 1]]] {
      lappend order [lindex $entry 2]
    }
  }

  # the placed stitch's first and last flops keep the ends, next to the scan pins; the last is never a
  # synchroniser's stage, since the stitch already keeps those off the end
  foreach position {0 end} {
    set flop [lindex $flops $position]
    for {set index 0} {[lsearch -exact [lindex $order $index] $flop] < 0} {incr index} {}
    set unit [lindex $order $index]
    set order [linsert [lreplace $order $index $index] $position $unit]
  }
  return [concat {*}$order]
}

# buffers left without loads on the old hops
proc hlu_scan_prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set scan_chains 0
set scan_flops 0
set hops_before 0
set hops_after 0
set end_shift 0
set length_before 0
set length_after 0
set longest_before 0
set longest_after 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} continue
  lassign [hlu_scan_chain $port] flops sink
  if {[llength $flops] < 2} continue
  set first_input [[lindex $flops 0] findITerm SI]
  set source [$first_input getNet]
  if {[hlu_scan_previous $source] ne ""} continue
  incr hops_before [hlu_scan_leaf_hops $flops]
  lassign [hlu_scan_length $flops] total longest
  set length_before [expr {$length_before + $total}]
  set longest_before [expr {max($longest_before, $longest)}]

  set order [hlu_scan_order $flops]
  foreach old_flop [list [lindex $flops 0] [lindex $flops end]] new_flop [list [lindex $order 0] [lindex $order end]] {
    lassign [$old_flop getLocation] old_x old_y
    lassign [$new_flop getLocation] new_x new_y
    set end_shift [expr {max($end_shift, abs($new_x - $old_x) + abs($new_y - $old_y))}]
  }

  # new hops, then the old buffers that fed only scan inputs
  set old_nets {}
  foreach flop $order {
    lappend old_nets [[[$flop findITerm SI] getNet] getName]
    [$flop findITerm SI] disconnect
  }
  set previous $source
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }
  set old_end [$sink getNet]
  $sink disconnect
  $sink connect $previous
  lappend old_nets [$old_end getName]
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      hlu_scan_prune $net
    }
  }

  lassign [hlu_scan_chain $port] check
  if {[llength $check] != [llength $flops] || [lsort $check] ne [lsort $flops]} {
    utl::error FLW 977 "chain $chain lost its flops in the reorder"
  }
  incr hops_after [hlu_scan_leaf_hops $check]
  lassign [hlu_scan_length $check] total longest
  set length_after [expr {$length_after + $total}]
  set longest_after [expr {max($longest_after, $longest)}]
  incr scan_chains
  incr scan_flops [llength $flops]
}
utl::report "scan: $scan_chains chains of $scan_flops flops reordered by clock leaf, hops between leaves $hops_before before, $hops_after after"
utl::report [format "scan: chain ends moved by up to %.1f um, hops %.0f um in all before, %.0f um after, longest %.1f um before, %.1f um after" \
  [ord::dbu_to_microns $end_shift] [ord::dbu_to_microns $length_before] [ord::dbu_to_microns $length_after] \
  [ord::dbu_to_microns $longest_before] [ord::dbu_to_microns $longest_after]]
