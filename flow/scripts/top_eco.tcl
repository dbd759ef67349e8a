# timing ECO on the routed top: extracted parasitics at both corners, repair, and the changed nets
# routed again; the routed database before it is kept as 5_route_pre_eco.odb, and the ECO starts from its copy
# whose partition master equals the partition's LEF (5_route_eco_in.odb, top_eco_views.tcl)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco_in.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set report_file $::env(REPORTS_DIR)/5_eco.rpt

source [file join [file dirname [info script]] top_eco_common.tcl]

# Parasitics come from a session of their own. After extract_parasitics in this session, the router's first
# pass on the partition rose to 811,510 violations and stopped on broken wires; from a SPEF read here, it
# ended the same pass with 242 and converged.
read_spef -corner slow $::env(RESULTS_DIR)/5_eco_before.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco_before.spef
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

remove_fillers
# HLU_ECO_ROUTE: incremental, or plain (a plain global_route of the touched nets, see top_eco_route.tcl)
set eco_plain_route [expr {$::env(HLU_ECO_ROUTE) eq "plain"}]
if {!$eco_plain_route} {
  global_route -start_incremental
}

# repairs with the extracted parasitics; new and changed nets take global-route estimates
set_dont_use $::env(DONT_USE_CELLS)

# the gates' own edits come ahead of the resizer; made after an estimate of the parasitics, such edits stopped
# repair_timing with EST-0104 (inconsistent parasitics state) in a trial
source [file join [file dirname [info script]] top_eco_clocks.tcl]
source [file join [file dirname [info script]] top_eco_gates.tcl]
repair_design -slew_margin $::env(HLU_ECO_SLEW_MARGIN) -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(HLU_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HLU_ECO_HOLD_MARGIN) -repair_tns 100 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
eco_slack "after timing repair"

# In a trial the timer read 192 pins over their slew limit after the timing repairs, where the slew repair
# before them had left none; the slew repair runs once more, and its pins are listed before and after.
report_check_types -max_slew -violators >> $report_file
repair_design -slew_margin $::env(HLU_ECO_SLEW_MARGIN) -cap_margin 10 -verbose
eco_slack "after repair"
set slew_report $::env(REPORTS_DIR)/5_eco_slew.rpt
report_check_types -max_slew -violators > $slew_report
set report [open $slew_report]
set slew_lines [split [read $report] "\n"]
close $report

set eco_hold_prefix eco_hold_delay
source [file join [file dirname [info script]] top_eco_hold.tcl]

# Pins that the slew repair leaves over their limit: on top-r4, 192 pins, nearly all at the end of 90 to 140 um
# of the key broadcast and its repeaters, whose routes the timer reads as far slower than the resizer's own
# estimate, so that it inserts nothing. Each such net gets a buffer halfway between its driver and the loads
# over the limit, which then drives those loads alone; a driver over its own limit gets a buffer beside it for
# all its loads. Names in the report are not escaped, and the database's are.
proc slew_iterm {name} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}
proc slew_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set slew_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set slew_loads [dict create]
set slew_drivers [dict create]
set slew_skipped 0
foreach line $slew_lines {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set iterm [slew_iterm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    incr slew_skipped
    eco_note "slew: $name is a port, a supply or a clock pin, or not found; left as it is"
    continue
  }
  set net [$iterm getNet]
  if {[$iterm isOutputSignal]} {
    dict set slew_drivers [$net getName] $net
  } else {
    dict lappend slew_loads [$net getName] $iterm
  }
}
set slew_buffers 0
foreach net_name [lsort -unique [concat [dict keys $slew_loads] [dict keys $slew_drivers]]] {
  set net [$block findNet $net_name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    incr slew_skipped
    eco_note "slew: net $net_name has no driving cell; left as it is"
    continue
  }
  lassign [slew_centre $driver] driver_x driver_y
  if {[dict exists $slew_drivers $net_name]} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set x $driver_x
    set y $driver_y
  } else {
    set loads [dict get $slew_loads $net_name]
    set load_x 0
    set load_y 0
    foreach iterm $loads {
      lassign [slew_centre $iterm] lx ly
      incr load_x $lx
      incr load_y $ly
    }
    set x [expr {($driver_x + $load_x / [llength $loads]) / 2}]
    set y [expr {($driver_y + $load_y / [llength $loads]) / 2}]
  }
  set buffer [odb::dbInst_create $block $slew_master eco_slew_buffer_$slew_buffers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block eco_slew_buffer_${slew_buffers}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  incr slew_buffers
}
eco_note "slew: $slew_buffers buffers on nets with pins over their limit, $slew_skipped pins left as they are"

set eco_guides 5_4_eco_guides.odb
set eco_tag eco
source [file join [file dirname [info script]] top_eco_route.tcl]
