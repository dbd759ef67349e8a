# clock arrival at the registers on port paths against the mean arrival of their clock, measured flat for the
# top's ports and for the pins of each partition copy, with each level's insertion delay
# usage: sourced by flat_timing.tcl, or sta -no_init -threads 2 -exit scripts/port_skew.tcl with the variables
# of flat_session.tcl

if {![info exists flat_sdc]} {
  source [file join [file dirname [file normalize [info script]]] flat_session.tcl]
  set skew_alone 1
}

proc skew_fail {message} {
  puts "FAIL port skew: $message"
  exit 1
}

if {$flat_clocks ne "propagated"} {
  skew_fail "clocks are ideal, so there is no arrival to judge"
}

# the specification's limit: 5% of the clock's period or 30 ps, whichever is larger
set limit_share 0.05
set limit_least 30.0
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set period [get_property $clock period]
  set limit($name) [expr {max($limit_share * $period, $limit_least)}]
  set edge_time($name) [expr {[$clock time rise] * 1e12}]
}

# latency of every register of the kit's cells, midway between early and late; clock gates and
# macros are not sinks of the tree
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $reference] || [string match ICG* $reference]} {
    continue
  }
  if {[regexp {^(DFFL|SDFL|DHL|DLL)} $reference]} {
    skew_fail "[get_full_name $pin] is a falling-edge register or a latch ($reference), which this script does not time"
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  if {[llength $clocks] > 1} {
    skew_fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set clock_name [get_property [lindex $clocks 0] name]
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    skew_fail "no clock arrival at [get_full_name $pin]"
  }
  set arrival [expr {([$late arrival] + [$early arrival]) / 2 * 1e12 - $edge_time($clock_name)}]
  set name [get_full_name $pin]
  dict set sinks $name [list $clock_name $arrival]
}
if {[dict size $sinks] == 0} {
  skew_fail "no register clock pin has a clock"
}

# level of a pin: a partition copy or the top
proc pin_level {name} {
  global bank_instances
  foreach instance $bank_instances {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return hlu
}

# mean arrival of each clock over every register, and of each level
dict for {name entry} $sinks {
  lassign $entry clock_name arrival
  lappend arrivals($clock_name) $arrival
  lappend level_arrivals($clock_name,[pin_level $name]) $arrival
}
foreach clock_name [array names arrivals] {
  set values $arrivals($clock_name)
  set mean($clock_name) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# clock pin of the register that owns a path's start or end pin
proc register_clock_pin {pin} {
  global sinks
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
    if {[dict exists $sinks [get_full_name $candidate]]} {
      return [get_full_name $candidate]
    }
  }
  return ""
}

proc path_registers {arguments} {
  set found {}
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 64 \
                 -unique_paths_to_endpoint {*}$arguments] {
    foreach pin [list [get_property $end startpoint] [$end pin]] {
      set clock_pin [register_clock_pin $pin]
      if {$clock_pin ne ""} {
        dict set found $clock_pin 1
      }
    }
  }
  return [dict keys $found]
}

# registers on the top's port paths, wherever they stand, then each partition copy's own registers on
# the paths through its pins
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set port_registers(hlu) [lsort -unique [concat [path_registers [list -from $inputs]] [path_registers [list -to [all_outputs]]]]]
foreach instance $bank_instances {
  set pins_in [get_pins $instance/* -filter "direction == input"]
  set pins_in [lsearch -all -inline -not -exact $pins_in [get_pins $instance/clk]]
  set pins_out [get_pins $instance/* -filter "direction == output"]
  set inside {}
  foreach pin [concat [path_registers [list -through $pins_in]] [path_registers [list -through $pins_out]]] {
    if {[string first "$instance/" $pin] == 0} {
      lappend inside $pin
    }
  }
  set port_registers($instance) [lsort -unique $inside]
}

# judgement by level
set skew_failures 0
set report [open $flat_out/port_skew.txt w]
puts $report "mode $flat_mode corner $flat_corner"
puts $report [format "%-22s %-5s %8s %10s %10s %10s %8s %10s %8s %s" level clock registers mean_ps \
  min_ps max_ps ports worst_ps limit_ps worst_register]
foreach level [concat hlu $bank_instances] {
  foreach clock_name [lsort [array names arrivals]] {
    if {![info exists level_arrivals($clock_name,$level)]} {
      continue
    }
    set values $level_arrivals($clock_name,$level)
    set level_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_count 0
    set skew_worst 0.0
    set skew_pin -
    foreach pin $port_registers($level) {
      lassign [dict get $sinks $pin] pin_clock arrival
      if {$pin_clock ne $clock_name} {
        continue
      }
      incr port_count
      set off [expr {abs($arrival - $mean($clock_name))}]
      if {$off >= $skew_worst} {
        set skew_worst $off
        set skew_pin $pin
      }
    }
    # a level whose port paths were not found is not judged as passing
    set verdict pass
    if {$skew_worst > $limit($clock_name) || $port_count == 0} {
      set verdict FAIL
      incr skew_failures
    }
    puts $report [format "%-22s %-5s %8d %10.1f %10.1f %10.1f %8d %10.1f %8.1f %s %s" $level $clock_name \
      [llength $values] $level_mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $port_count \
      $skew_worst $limit($clock_name) $skew_pin $verdict]
  }
}
foreach clock_name [lsort [array names arrivals]] {
  puts $report [format "mean arrival of %s over %d registers: %.1f ps" $clock_name [llength $arrivals($clock_name)] \
    $mean($clock_name)]
}
close $report
puts [read [open $flat_out/port_skew.txt]]

if {[info exists skew_alone]} {
  if {$skew_failures > 0} {
    puts "FAIL port skew $flat_mode $flat_corner: $skew_failures level and clock pairs over the limit"
    exit 1
  }
  puts "PASS port skew $flat_mode $flat_corner"
}
