set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
estimate_parasitics -placement

source [file join [file dirname [info script]] top_cts_leaves.tcl]
source [file join [file dirname [info script]] top_cts_centre.tcl]
source [file join [file dirname [info script]] top_cts_balance.tcl]
source [file join [file dirname [info script]] top_scan_reorder.tcl]

# port budgets follow the balanced tree, whose registers the trunk below only shifts as a whole; the
# constraints are read once, since a port delay that has a reference pin cannot be replaced
source $::env(HLU_TOP_SDC)
estimate_parasitics -placement

# partition clock trunk
# The trunk runs from the clk pin down to the band's south side and then west and east along it, with a buffer over
# each partition's clock pin and a tap from it into the pin. A partition's registers see its pin's arrival plus the
# insertion delay that its timing view gives. Where that sum is later than the band registers' mean at the slow
# corner, the register tree's root is delayed; each tap is then delayed until its sum meets the mean.
proc hlu_insertion {corner} {
  set view [open $::env(HLU_BANK_VIEWS)/hlu_bank_$corner.lib]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    utl::error FLW 981 "no clock insertion delay in the partition's $corner view"
  }
  return $insertion
}
set insertion [hlu_insertion slow]
set fast_insertion [hlu_insertion fast]

proc hlu_clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

proc hlu_centre {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [hlu_centre [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]] port_x port_y
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]

set band_bottom 0.0
set partitions {}
foreach entry $::hlu_partition_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  lassign [hlu_centre [[$inst findITerm clk] getBBox]] pin_x pin_y
  lappend partitions [list $pin_x $inst]
}
set trunk_y [expr {$band_bottom + 3.0}]

set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]
set pad_master [$db findMaster BUFx4f_ASAP7_75t_L]

# root under the clk pin, and the trunk's centre on the band's south side
set trunk_root [hlu_clock_buffer $trunk_master clk_trunk_root $port_x [expr {$core_top - 1.0}] $clock_net]
set trunk_centre [hlu_clock_buffer $trunk_master clk_trunk_centre $port_x $trunk_y $trunk_root]

# west and east from the centre, one trunk buffer and one tap over each partition's clock pin
set taps {}
foreach side {west east} {
  set order {}
  foreach entry $partitions {
    if {($side eq "west") == ([lindex $entry 0] < $port_x)} {
      lappend order $entry
    }
  }
  set order [lsort -real -index 0 $order]
  if {$side eq "west"} {
    set order [lreverse $order]
  }
  set previous $trunk_centre
  foreach entry $order {
    lassign $entry pin_x inst
    set label [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set previous [hlu_clock_buffer $trunk_master clk_trunk_$label $pin_x $trunk_y $previous]
    set tap_net [hlu_clock_buffer $tap_master clk_tap_$label $pin_x [expr {$band_bottom + 2.2}] $previous]
    [$inst findITerm clk] connect $tap_net
    lappend taps [list $inst [$block findInst clk_tap_$label]]
  }
}

# how far each partition's registers run ahead of the band registers' mean at the slow corner
proc hlu_leads {insertion taps} {
  set mean [mean_clock_arrival clk slow]
  set leads {}
  foreach tap $taps {
    set arrival [get_property [get_pins [[lindex $tap 0] getName]/clk] arrival_max_rise]
    lappend leads [expr {$mean - $insertion - $arrival}]
  }
  return $leads
}

# a buffer in front of some of a net's loads
proc hlu_insert_buffer {master name net loads location} {
  set block [ord::get_db_block]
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

# register tree root delayed while any partition's registers would be late
set register_net $clock_net
set delay_location [list [ord::microns_to_dbu $port_x] [ord::microns_to_dbu [expr {$core_top - 2.0}]]]
set delays 0
estimate_parasitics -placement
while {[tcl::mathfunc::min {*}[hlu_leads $insertion $taps]] < 0.0 && $delays < 40} {
  set loads {}
  foreach iterm [$register_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_trunk_root"} {
      lappend loads $iterm
    }
  }
  set register_net [hlu_insert_buffer $pad_master clk_register_delay_$delays $register_net $loads $delay_location]
  incr delays
  estimate_parasitics -placement
}
utl::report "clock: register tree root delayed by $delays buffers"

# each tap delayed until its partition's registers meet the band registers' mean, about 15 ps a buffer
set pads 0
foreach tap $taps {
  lassign $tap inst buffer
  for {set round 0} {$round < 4} {incr round} {
    set lead [expr {[mean_clock_arrival clk slow] - $insertion \
      - [get_property [get_pins [$inst getName]/clk] arrival_max_rise]}]
    if {$lead < 8.0} break
    for {set count 0} {$count < max(1, int($lead / 15.0))} {incr count} {
      set input [$buffer findITerm A]
      hlu_insert_buffer $pad_master "[$buffer getName]_pad_$pads" [$input getNet] [list $input] [$buffer getLocation]
      incr pads
    }
    estimate_parasitics -placement
  }
}
utl::report "clock: $pads delay buffers in the partition taps"

detailed_placement
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set fast_mean [mean_clock_arrival clk fast]
utl::report [format "clock: band registers' mean %.1f ps slow, %.1f ps fast" $mean $fast_mean]
foreach tap $taps {
  set pin [get_pins [[lindex $tap 0] getName]/clk]
  utl::report [format "clock: %s pin %.1f ps, registers %.1f ps slow; pin %.1f ps, registers %.1f ps fast" \
    [[lindex $tap 0] getName] [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] + $insertion}] \
    [get_property $pin arrival_min_rise] [expr {[get_property $pin arrival_min_rise] + $fast_insertion}]]
}

# repair with the tree in place
# Each input needs 40 to 60 ps of hold delay at FF against the mean arrival, and each scan hop between leaves 10
# to 30 ps; with the smallest free buffer (about 12 ps) repair stopped at its limit of about 15,600 cells. Hold
# repair alone may therefore use the delay cells, which give up to 30 ps each.
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree and repair buffers join the supplies
global_connect
