set block [ord::get_db_block]
set db [ord::get_db]

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sram clock taps
# each SRAM clock pin gets its own buffer beside the pin, fed from the branch of the tree that runs about 110 ps
# ahead of the registers' mean at the slow corner, so that the SRAMs capture 25 to 45 ps early; that takes part
# of the 50 ps SRAM hold off the write and input paths and lends the compare path the same time, and the enables
# decoded from look_op, the SRAMs' longest input paths, still meet setup; 140 ps left them 12 ps short
set lead 110.0
set mean [mean_clock_arrival clk slow]
set branches {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    [$iterm getInst] getMaster
  }]
  if {[llength [lsearch -all -inline -not -regexp [lmap master $loads {$master getName}] {^(BUF|ICG)}]]} continue
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  lappend branches [list $inst [expr {abs($arrival - ($mean - $lead))}]]
}
set closest [lindex [lsort -real -index 1 $branches] 0 1]
set branches [lmap branch $branches {
  if {[lindex $branch 1] > $closest + 15.0} continue
  lindex $branch 0
}]

set tap_master [$db findMaster BUFx12f_ASAP7_75t_L]
foreach entry $::hlu_sram_clock_pins {
  lassign $entry name net_name
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach branch $branches {
    lassign [$branch getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $branch
      set best $distance
    }
  }
  set macro_box [$sram getBBox]
  set outward [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
  set tap [odb::dbInst_create $block $tap_master "${net_name}_tap_[regsub -all {[^A-Za-z0-9]+} $name _]"]
  $tap setLocation [expr {$pin_x + $outward * [ord::microns_to_dbu 3.0]}] $pin_y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect [[$nearest findITerm Y] getNet]
  set tap_net [odb::dbNet_create $block "[$tap getName]_net"]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  $pin connect $tap_net
  utl::report [format "clock: %s hangs on %s, %.1f um away" $name [$nearest getName] [ord::dbu_to_microns $best]]
}

# input buffers at their pins
# placement pulled some port buffers toward their loads, so that the port's own weak driver drove the wire:
# look_op reached its buffer 50 ps after the pin over 23 fF, and the key clock gates' enables missed by 4 ps;
# a port buffer over 10 um from its pin moves back beside it
set inputs_moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {[$pin_box yMin] - [ord::microns_to_dbu 2.0]}]
  lassign [$buffer getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) < [ord::microns_to_dbu 10.0]} continue
  $buffer setLocation $pin_x $pin_y
  incr inputs_moved
}
utl::report "ports: $inputs_moved input buffers moved beside their pins"

# leaf clock buffers
# the tree builder spreads its leaf buffers evenly over the region of a gated clock's registers, and the write
# registers stand in two groups, at the pin edge and by the SRAMs, so some leaf buffers were left up to 45 um from
# their registers and gave 80 ps of clock slew at typical once routed; a leaf buffer over 10 um from the median of
# its registers moves there with its balancing load, and a register left over 20 um away moves to the nearest leaf
# of the same gate and depth, or with none near, to a new leaf beside it on the same branch
proc hlu_median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
proc hlu_clock_source {inst} {
  set depth 0
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $depth]
    }
    set inst $driver
    incr depth
  }
  return [list [$inst getName] $depth]
}
set leaves {}
set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set clock_pins {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isSequential]} {
      lappend clock_pins $iterm
    } elseif {[string match clkload* [$load getName]]} {
      lappend loads $load
    } else {
      set clock_pins {}
      break
    }
  }
  if {![llength $clock_pins]} continue
  set x [hlu_median [lmap iterm $clock_pins {lindex [$iterm getAvgXY] 1}]]
  set y [hlu_median [lmap iterm $clock_pins {lindex [$iterm getAvgXY] 2}]]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > [ord::microns_to_dbu 10.0]} {
    foreach cell [concat $inst $loads] {
      $cell setLocation $x $y
    }
    incr moved
  } else {
    set x $old_x
    set y $old_y
  }
  dict set leaves [$inst getName] [list [hlu_clock_source $inst] $net $x $y $clock_pins]
}
set limit [ord::microns_to_dbu 20.0]
set rehung 0
set strays {}
dict for {name leaf} $leaves {
  lassign $leaf source net x y clock_pins
  foreach iterm $clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance <= $limit} continue
    set nearest $net
    dict for {other other_leaf} $leaves {
      lassign $other_leaf other_source other_net other_x other_y
      if {$other_source ne $source} continue
      set other_distance [expr {abs($pin_x - $other_x) + abs($pin_y - $other_y)}]
      if {$other_distance < $distance} {
        set nearest $other_net
        set distance $other_distance
      }
    }
    if {$distance > $limit} {
      dict lappend strays $name $iterm
    } elseif {$nearest ne $net} {
      $iterm disconnect
      $iterm connect $nearest
      incr rehung
    }
  }
}
set added 0
dict for {name clock_pins} $strays {
  set leaf [$block findInst $name]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "${name}_near"]
  $buffer setLocation [hlu_median [lmap iterm $clock_pins {lindex [$iterm getAvgXY] 1}]] \
    [hlu_median [lmap iterm $clock_pins {lindex [$iterm getAvgXY] 2}]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block "${name}_near_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $net
  }
  incr added
}
utl::report "clock: $moved of [dict size $leaves] leaf buffers moved to their registers, $rehung registers to a nearer leaf, $added new leaves"
detailed_placement
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
foreach entry $::hlu_sram_clock_pins {
  set arrival [get_property [get_pins [lindex $entry 0]/clk] arrival_max_rise]
  utl::report [format "clock: %s at %.1f ps, registers' mean %.1f ps at the slow corner" [lindex $entry 0] $arrival $mean]
}

# port budgets now follow the finished tree
# the budgets' reference register is picked only after the taps and leaves above have moved, because one picked
# before them sat 5 ps after the registers' mean on the routed layout, which every port path read as slack
set ::clock_tree_built 1
source $::env(HLU_BANK_SDC)
estimate_parasitics -placement
set reference [lindex [at_mean_arrival clk] 3]
utl::report "ports: budgets count from [get_full_name $reference]"

# scan output buffer
# the chain's last flop drives scan_out straight from the stitch, so the port gets its own buffer here
set scan_out [$block findBTerm scan_out]
set scan_out_pin [[lindex [$scan_out getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$scan_out getNet] getName]] \
  -buffer_name scan_out_buffer -net_name scan_out_buffered \
  -location [list [ord::dbu_to_microns [$scan_out_pin xMin]] [ord::dbu_to_microns [expr {[$scan_out_pin yMin] - 2000}]]]

# scan enable fanout
# the scan enable reaches every flop, and at the placer's fanout its leaf nets spread over 25 um, whose far pins
# saw 390 to 460 ps of slew against 320 once routed; repair splits them to at most 32 loads
set_max_fanout 32 [current_design]
repair_design_helper

# repair with the tree in place, the compare path held to B0's reserve
# hold repair may use the delay cells, which the platform's *xp* pattern bars
source [file join [file dirname [info script]] hlu_bank_reserve.tcl]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing_helper

# registers left short of hold
# wr_way feeds its write register and, through the way decode, the SRAM write enables, whose setup leaves no room
# on the shared wire, so such a register gets a delay cell of its own before a second hold repair
set short [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $::env(HOLD_SLACK_MARGIN)]
set index 0
foreach path $short {
  set pin [get_property $path endpoint]
  set load [sta::sta_to_db_inst [$pin instance]]
  lassign [$load getLocation] x y
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name hold_delay_$index \
    -net_name hold_delay_${index}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr index
}
utl::report "hold: [llength $short] endpoints got their own delay cell"
if {[llength $short]} {
  repair_timing_helper -hold
}
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_path_exceptions -from $key_macros -to $compare_registers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree and repair buffers join the supplies
global_connect
