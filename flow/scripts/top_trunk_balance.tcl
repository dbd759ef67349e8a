# partition trunk balanced on global-route parasitics
# The trunk is balanced after the tree on placement estimates, and once routed the far partitions were clocked
# up to 135 ps after the band registers' mean at SS. Here the partitions' arrivals are read on global-route
# parasitics. Late partitions lose delay buffers from their taps, the register tree's root is delayed while
# one is still late, and each tap is then padded until its partition meets the band registers' mean.
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

set view [open $::env(HLU_BANK_VIEWS)/hlu_bank_slow.lib]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
  utl::error FLW 982 "no clock insertion delay in the partition's slow view"
}

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tap [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    lappend taps [list $inst $tap]
  }
}

proc hlu_trunk_lates {insertion taps} {
  set mean [mean_clock_arrival clk slow]
  set lates {}
  foreach entry $taps {
    set arrival [get_property [get_pins "[[lindex $entry 0] getName]/clk"] arrival_max_rise]
    lappend lates [expr {$arrival + $insertion - $mean}]
  }
  return $lates
}

proc hlu_trunk_report {label insertion taps} {
  set lates [hlu_trunk_lates $insertion $taps]
  foreach entry $taps late $lates {
    lassign $entry inst tap
    set pin [[$inst findITerm clk] getBBox]
    set driver [[$tap findITerm Y] getBBox]
    utl::report [format "trunk: %s %s %.1f ps after the mean, tap %.1f um from the pin" $label [$inst getName] $late \
      [ord::dbu_to_microns [expr {abs([$pin xMin] - [$driver xMin]) + abs([$pin yMin] - [$driver yMin])}]]]
  }
  utl::report [format "trunk: %s, band registers' mean %.1f ps slow, partitions from %.1f to %.1f ps after it" $label \
    [mean_clock_arrival clk slow] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates]]
}

# a buffer in front of some of a net's loads
proc hlu_trunk_buffer {master name net loads location} {
  set block [ord::get_db_block]
  set base $name
  for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
    set name "${base}_$index"
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

proc hlu_trunk_route {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

source /opt/signoff/sdc.tcl
estimate_parasitics -global_routing
hlu_trunk_report "before" $insertion $taps

# delay buffers taken out of the taps of late partitions, the one next to the tap first, about 20 ps each
set removed 0
global_route -start_incremental
foreach entry $taps late [hlu_trunk_lates $insertion $taps] {
  set tap [lindex $entry 1]
  for {set count 0} {$count < round($late / 20.0)} {incr count} {
    set input [$tap findITerm A]
    set pad [[[$input getNet] getFirstOutput] getInst]
    if {![string match "[$tap getName]_pad_*" [$pad getName]]} break
    set padded [$input getNet]
    set feed [[$pad findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $padded
    $input connect $feed
    incr removed
  }
}
hlu_trunk_route
utl::report "trunk: $removed delay buffers taken out of the partition taps"
hlu_trunk_report "taps shortened" $insertion $taps

# register tree root delayed while a partition is late, about 17 ps a buffer
set clock_net [[$block findBTerm clk] getNet]
set root [$block findInst clk_trunk_root]
set delays 0
for {set round 0} {$round < 6} {incr round} {
  set late [tcl::mathfunc::max {*}[hlu_trunk_lates $insertion $taps]]
  if {$late < 8.0} break
  global_route -start_incremental
  for {set count 0} {$count < max(1, int($late / 17.0))} {incr count} {
    set loads {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
        lappend loads $iterm
      }
    }
    hlu_trunk_buffer $pad_master clk_register_route_delay_$delays $clock_net $loads [[[lindex $loads 0] getInst] getLocation]
    incr delays
  }
  hlu_trunk_route
}
utl::report "trunk: register tree root delayed by $delays more buffers"
hlu_trunk_report "root delayed" $insertion $taps

# each early tap padded, about 20 ps a buffer
# The leads are read before any edit, since an edited trunk net loses its parasitics until the next estimate and
# the partitions behind it would then read early.
set pads 0
for {set round 0} {$round < 3} {incr round} {
  set padded 0
  set lates [hlu_trunk_lates $insertion $taps]
  global_route -start_incremental
  foreach entry $taps late $lates {
    lassign $entry inst tap
    set lead [expr {-$late}]
    if {$lead < 10.0} continue
    for {set count 0} {$count < max(1, round($lead / 20.0))} {incr count} {
      set input [$tap findITerm A]
      hlu_trunk_buffer $pad_master "[$tap getName]_route_pad_$pads" [$input getNet] [list $input] [$tap getLocation]
      incr pads
      incr padded
    }
  }
  hlu_trunk_route
  if {$padded == 0} break
}
utl::report "trunk: $pads delay buffers added in the partition taps"
hlu_trunk_report "after" $insertion $taps
