# Clock edits of the ECO stage, made on the routed tree before the resizer runs (sourced by top_eco.tcl, whose
# parasitics are the routed database's extraction at both corners).
#
# Port registers: the registers on the top's port paths must be clocked within the specification's port-skew
# limit of the mean arrival. On the routed tree of top-r4 the lane front registers' leaves ran 45 to 92 ps
# ahead of the mean at the slow corner but within 20 ps at the fast one: their branch is wire-dominated while
# the rest of the tree is mostly cells, which the slow corner slows. A chain of small buffers in front of such a
# leaf's buffer adds cell delay, about 15 ps a buffer at the slow corner and 9 at the fast one, which moves both
# corners toward the mean. Each leaf whose port registers run on average more than 30 ps early at the slow
# corner gets as many buffers as whole 15 ps steps fit, less 5 ps, so that no leaf is pushed past the mean.
#
# Clock-pin slew: a register that stands far from the rest of its leaf gets a long branch, whose slew broke the
# limit of 60 ps at typical on 21 pins of top-r4 (up to 177 ps). Such a register moves to the nearest leaf of the
# same clock root whose buffer's arrival is within 20 ps of its own leaf's, while that leaf drives fewer than 24
# registers; where no such leaf lies within 15 um, a buffer beside the register drives its pin alone, at about
# 15 ps more delay. The moves come first, so that every decision reads arrivals on the extracted parasitics:
# nets that these edits touch lose their annotation in this session. A moved register is then counted at its new
# leaf's mean arrival when the port registers' leads are gathered.

set clock_pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set clock_pad_step 15.0
set clock_early_limit -30.0
set clock_slew_limit 50.0
set clock_move_distance 15.0

proc clock_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# the first driver above a net that is not a buffer: the clock port's net or a clock gate's output
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return "net:[$net getName]"
    }
    set inst [$driver getInst]
    if {![clock_is_buffer $inst]} {
      return "pin:[$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock root of [$net getName] not found within 64 buffers"
}

# registers of the kit's cells on clk, with their clock pin's arrival at the slow corner
set clock_registers {}
set clock_sum 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} continue
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
  if {[[$clock_iterm getNet] getSigType] ne "CLOCK"} continue
  set clock_pin [clock_sta_pin $clock_iterm]
  set pin_clocks [get_property $clock_pin clocks]
  if {[llength $pin_clocks] != 1 || [get_property [lindex $pin_clocks 0] name] ne "clk"} continue
  set arrival [get_property $clock_pin arrival_max_rise]
  lappend clock_registers [list $inst $arrival]
  set clock_sum [expr {$clock_sum + $arrival}]
}
if {[llength $clock_registers] == 0} {
  error "no clocked register found"
}
set clock_mean [expr {$clock_sum / [llength $clock_registers]}]
eco_note [format "clocks: %d registers, mean arrival %.1f ps at the slow corner" [llength $clock_registers] $clock_mean]

# registers on the top's port paths
proc clock_path_registers {arguments} {
  set found {}
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 64 \
                 -unique_paths_to_endpoint {*}$arguments] {
    foreach pin [list [get_property $end startpoint] [$end pin]] {
      if {[get_property $pin is_port]} continue
      dict set found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  return $found
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set clock_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources} {
    lappend clock_inputs $port
  }
}
set port_registers [dict merge [clock_path_registers [list -from $clock_inputs]] \
  [clock_path_registers [list -to [all_outputs]]]]

# registers with a slow clock pin move to the nearest leaf of the same root
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![clock_is_buffer [$driver getInst]]} continue
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    } else {
      incr others
    }
  }
  if {$registers > 0 && $others == 0} {
    lappend leaves $net
  }
}
set leaf_root [dict create]
set moved 0
set buffered 0
set leaf_sum [dict create]
set leaf_count [dict create]
foreach entry $clock_registers {
  lassign $entry inst arrival
  set net_id [[[$inst findITerm CLK] getNet] getId]
  dict incr leaf_count $net_id
  if {![dict exists $leaf_sum $net_id]} {
    dict set leaf_sum $net_id 0.0
  }
  dict set leaf_sum $net_id [expr {[dict get $leaf_sum $net_id] + $arrival}]
}

# every slew and arrival is read before the first edit
set leaf_arrival [dict create]
foreach net $leaves {
  dict set leaf_arrival [$net getId] [get_property [clock_sta_pin [clock_driver $net]] arrival_max_rise]
}
set slow_registers {}
foreach entry $clock_registers {
  set inst [lindex $entry 0]
  set clock_iterm [$inst findITerm CLK]
  set slew [get_property [clock_sta_pin $clock_iterm] slew_max]
  if {$slew <= $clock_slew_limit} continue
  set own_driver [clock_driver [$clock_iterm getNet]]
  if {$own_driver eq "NULL"} continue
  lappend slow_registers [list $entry $slew [get_property [clock_sta_pin $own_driver] arrival_max_rise]]
}

set estimated [dict create]
foreach slow $slow_registers {
  lassign $slow entry slew own_arrival
  set inst [lindex $entry 0]
  set clock_iterm [$inst findITerm CLK]
  set own [$clock_iterm getNet]
  set own_root [clock_root $own]
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 1e9
  foreach net $leaves {
    if {[$net getId] == [$own getId]} continue
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks >= 24} continue
    if {abs([dict get $leaf_arrival [$net getId]] - $own_arrival) > 20.0} continue
    set distance 1e9
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] ox oy
      set distance [expr {min($distance, [ord::dbu_to_microns [expr {abs($ox - $x) + abs($oy - $y)}]])}]
    }
    if {$distance >= $best_distance} continue
    if {![dict exists $leaf_root [$net getId]]} {
      dict set leaf_root [$net getId] [clock_root $net]
    }
    if {[dict get $leaf_root [$net getId]] ne $own_root} continue
    set best $net
    set best_distance $distance
  }
  if {$best eq "NULL" || $best_distance > $clock_move_distance} {
    set buffer [odb::dbInst_create $block $clock_pad_master "[$inst getName]_eco_clock"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block "[$inst getName]_eco_clock_net"]
    $buffer_net setSigType CLOCK
    $clock_iterm disconnect
    [$buffer findITerm A] connect $own
    [$buffer findITerm Y] connect $buffer_net
    $clock_iterm connect $buffer_net
    dict set estimated [$inst getName] [expr {[lindex $entry 1] + $clock_pad_step}]
    incr buffered
    eco_note [format "clocks: %s clock slew %.1f ps on %s; no leaf of its root within %.0f um, a buffer beside it" \
      [$inst getName] $slew [$own getName] $clock_move_distance]
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect $best
  if {[dict exists $leaf_count [$best getId]]} {
    dict set estimated [$inst getName] [expr {[dict get $leaf_sum [$best getId]] / [dict get $leaf_count [$best getId]]}]
  } else {
    dict set estimated [$inst getName] [dict get $leaf_arrival [$best getId]]
  }
  incr moved
  eco_note [format "clocks: %s clock slew %.1f ps on %s; moved to %s, %.1f um away" [$inst getName] $slew \
    [$own getName] [$best getName] $best_distance]
}
eco_note "clocks: $moved registers moved to a nearer leaf, $buffered given a buffer of their own"

# leads of the port registers, gathered by leaf
set leaf_offsets [dict create]
foreach entry $clock_registers {
  lassign $entry inst arrival
  if {![dict exists $port_registers [$inst getName]]} continue
  if {[dict exists $estimated [$inst getName]]} {
    set arrival [dict get $estimated [$inst getName]]
  }
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaf_offsets [$net getName] [expr {$arrival - $clock_mean}]
}
eco_note "clocks: [dict size $port_registers] cells on port paths, on [dict size $leaf_offsets] leaves"

set clock_pads 0
set clock_padded_leaves 0
dict for {net_name offsets} $leaf_offsets {
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {$offset >= $clock_early_limit} continue
  set net [$block findNet $net_name]
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![clock_is_buffer [$driver getInst]]} {
    eco_note [format "clocks: leaf %s runs %.1f ps early but is not driven by a buffer; left as it is" $net_name $offset]
    continue
  }
  set leaf_buffer [$driver getInst]
  set count [expr {int((-$offset - 5.0) / $clock_pad_step)}]
  for {set index 0} {$index < $count} {incr index} {
    set input [$leaf_buffer findITerm A]
    set upstream [$input getNet]
    set pad [odb::dbInst_create $block $clock_pad_master "[$leaf_buffer getName]_eco_pad_$index"]
    $pad setLocation {*}[$leaf_buffer getLocation]
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block "[$leaf_buffer getName]_eco_pad_${index}_net"]
    $pad_net setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $upstream
    [$pad findITerm Y] connect $pad_net
    $input connect $pad_net
    incr clock_pads
  }
  incr clock_padded_leaves
  eco_note [format "clocks: leaf %s, %d port registers %.1f ps early on average (%.1f to %.1f), %d buffers ahead of %s" \
    $net_name [llength $offsets] $offset [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $count \
    [$leaf_buffer getName]]
}
eco_note "clocks: $clock_pads buffers ahead of $clock_padded_leaves leaves"

