# ECO for the partitions' input pins over their slew limit, on a routed top (HLU_ECO_ODB) with its
# extraction at both corners (HLU_ECO_SPEF); writes 5_route.odb.
#
# The feed nets run from a register between a pair's partitions to the same pin on both, about 110 um apart.
# On top-e5 the router detoured them to 150 to 380 um through the crowded strip along the partitions' edge,
# and 1,184 partition pins came in over the views' 320 ps limit at the slow corner (run top-s9). Every
# partition pin over HLU_ECO_PIN_SLEW at the slow corner gets its own buffer halfway from the driver along the
# strip, so that neither wire runs more than about half the span. The earlier stages' rules skip
# partition pins, since the views that they were written against carried no pin limits.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HLU_ECO_ODB) 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set eco_stage pins
set report_file $::env(REPORTS_DIR)/5_eco_pins.rpt
file delete $report_file
source [file join [file dirname [info script]] top_eco_common.tcl]

read_spef -corner slow $::env(RESULTS_DIR)/$::env(HLU_ECO_SPEF)
read_spef -corner fast $::env(RESULTS_DIR)/$::env(HLU_ECO_SPEF)
eco_slack "before"

set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
}

# slow partition pins, read before the first edit
set slow_pins [dict create]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      error "partition pin [$inst getName]/[[$iterm getMTerm] getName] not found by the timer"
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(HLU_ECO_PIN_SLEW)} continue
    dict lappend slow_pins [[$iterm getNet] getName] [list $iterm $slew [get_property $pin slack_min]]
    incr count
  }
}
eco_note "partition pins over $::env(HLU_ECO_PIN_SLEW) ps at the slow corner: $count on [dict size $slow_pins] nets"

# with HLU_ECO_PIN_CELL_SLEW, cell input pins over it as well; their buffers go halfway in both directions
set cell_count 0
if {[info exists ::env(HLU_ECO_PIN_CELL_SLEW)] && $::env(HLU_ECO_PIN_CELL_SLEW) ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew <= $::env(HLU_ECO_PIN_CELL_SLEW)} continue
      dict lappend slow_pins [[$iterm getNet] getName] [list $iterm $slew [get_property $pin slack_min]]
      incr cell_count
    }
  }
  eco_note "cell pins over $::env(HLU_ECO_PIN_CELL_SLEW) ps at the slow corner: $cell_count"
}
set count [expr {$count + $cell_count}]
if {$count == 0} {
  error "no pin over the listed slews: nothing for this stage to do"
}

remove_fillers
set eco_plain_route [expr {$::env(HLU_ECO3_ROUTE) eq "plain"}]
if {!$eco_plain_route} {
  global_route -start_incremental
}
set_dont_use $::env(DONT_USE_CELLS)

proc eco_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One buffer a slow pin, halfway along x and HLU_ECO_PIN_RISE above the driver, in the band's free rows. On
# the driver's own row the new nets had to cross the channel mouths inside the strip, among the wires of the
# nets left alone, and the global route failed there with 222 tracks of overflow.
set rise [expr {int($::env(HLU_ECO_PIN_RISE) * [$block getDbUnitsPerMicron])}]
set buffer_master [[ord::get_db] findMaster $::env(HLU_ECO_PIN_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "no master $::env(HLU_ECO_PIN_BUFFER)"
}
set added 0
set index 0
dict for {net_name entries} $slow_pins {
  set net [$block findNet $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    eco_note "net $net_name has no driving cell; left as it is"
    continue
  }
  lassign [eco_centre [[$driver getInst] getBBox]] driver_x driver_y
  foreach entry $entries {
    lassign $entry iterm slew hold
    lassign [eco_centre [$iterm getBBox]] pin_x pin_y
    # an earlier round's buffers keep their names
    while {[$block findInst eco_pin_buffer_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $buffer_master eco_pin_buffer_$index]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set buffer_y [expr {$driver_y + $rise}]
    } else {
      set buffer_y [expr {($driver_y + $pin_y) / 2}]
    }
    $buffer setLocation [expr {($driver_x + $pin_x) / 2}] $buffer_y
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block eco_pin_buffer_${index}_net]
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    eco_note [format "%s/%s at %.0f ps, hold slack %.1f ps, %.0f um from %s; buffer eco_pin_buffer_%d halfway" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew $hold \
      [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double([$block getDbUnitsPerMicron])}] \
      [[$driver getInst] getName] $index]
    incr added
  }
}
eco_note "buffers added: $added"

set eco_guides 5_4_eco_pins_guides.odb
set eco_tag eco_pins
set eco_grt_args $::env(HLU_ECO3_GRT_ARGS)
source [file join [file dirname [info script]] top_eco_route.tcl]
