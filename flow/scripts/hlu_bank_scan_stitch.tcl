# one chain through every scan flop, stitched by location after global placement
# columns run east to west, down and up in turn, so that the chain starts under scan_in and ends under scan_out

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# the partition holds no synchroniser, and this chain order would not keep one as a fixed segment
set stages [lsearch -all -inline -glob [lmap flop $flops {$flop getName}] *first_q*]
if {[llength $stages] > 0} {
  utl::error FLW 976 "synchroniser stages in the partition's chain: [lrange $stages 0 4]"
}

# an even number of columns of about 12 um
set columns [expr {2 * int(ceil(($core_right - $core_left) / [ord::microns_to_dbu 24.0]))}]
set column_width [expr {double($core_right - $core_left) / $columns}]
set keyed {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set column [expr {min($columns - 1, int(($core_right - $x) / $column_width))}]
  set height [expr {$column % 2 ? $y : -$y}]
  lappend keyed [list $column $height $flop]
}
set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

# scan_in, then each flop's QN into the next SI
set previous [[$block findBTerm scan_in] getNet]
foreach flop $order {
  [$flop findITerm SI] connect $previous
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
  }
  set previous [$output getNet]
}

# the last QN drives scan_out in place of its constant
set port [$block findBTerm scan_out]
set port_net [$port getNet]
set driver [lindex [lmap iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal]} continue
  set iterm
}] 0]
if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
  set sink [lindex [lmap iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] 0]
  set constant [$sink getNet]
  $sink disconnect
  $sink connect $previous
} else {
  set constant $port_net
  $port disconnect
  $port connect $previous
}
set constant_driver [lindex [$constant getITerms] 0]
if {[llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0
    && [string match TIE* [[[$constant_driver getInst] getMaster] getName]]} {
  odb::dbInst_destroy [$constant_driver getInst]
  odb::dbNet_destroy $constant
}
utl::report "scan: [llength $order] flops in one chain over $columns columns"

# port buffers and placement buffers join the supplies
global_connect
