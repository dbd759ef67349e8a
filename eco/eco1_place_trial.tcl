# ECO 1 trial on a copy of the placed A0 top, timed at SS with placement parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set a0_odb $::env(ECO_A0_ODB)
set a0_netlist $::env(ECO_A0_NETLIST)
set b0_netlist $::env(ECO_B0_NETLIST)
set out_dir $::env(ECO_OUT)
set core_path u_lookup_core
set arbiter_paths {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend arbiter_paths "u_lookup_core/g_bank\[$bank\].u_arbiter"
}
set candidate_paths [lmap path $arbiter_paths {string cat $path /u_candidates}]
set flags_path u_lookup_core/u_flags

read_db $a0_odb
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
file mkdir $out_dir
set summary [open $out_dir/eco1_place_trial.txt w]

proc note {text} {
  global summary
  puts $text
  puts $summary $text
  flush $summary
}

# database names escape the brackets of every hierarchy level
proc db_name {path local} {
  set escaped [string map {[ \\[ ] \\]} $local]
  if {$path eq ""} {
    return $escaped
  }
  return "[string map {[ \\[ ] \\]} $path]/$escaped"
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# yosys netlist reader: ports, wire widths, cells with their pin expressions, assigns
proc clean_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return [string trim $text]
}

proc index_netlist {file} {
  set handle [open $file r]
  set modules {}
  set name ""
  set body {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^module\s+(\\\S+|[^\s(]+)} $line -> raw]} {
      set name [clean_name $raw]
      set body {}
      continue
    }
    if {$name eq ""} continue
    if {[string match "endmodule*" $line]} {
      dict set modules $name $body
      set name ""
      continue
    }
    lappend body $line
  }
  close $handle
  return $modules
}

proc parse_module {lines} {
  set module [dict create ports {} widths {} cells {} assigns {}]
  set cell ""
  foreach line $lines {
    if {[regexp {^\s*\(\*} $line]} continue
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[^\s;]+)\s*;} $line -> dir msb lsb raw]} {
      set port [clean_name $raw]
      dict set module ports $port $dir
      dict set module widths $port [expr {$msb eq "" ? "" : [list $msb $lsb]}]
      continue
    }
    if {[regexp {^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[^\s;]+)\s*;} $line -> msb lsb raw]} {
      set wire [clean_name $raw]
      if {![dict exists $module widths $wire]} {
        dict set module widths $wire [expr {$msb eq "" ? "" : [list $msb $lsb]}]
      }
      continue
    }
    if {[regexp {^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$} $line -> lhs rhs]} {
      dict lappend module assigns [list [clean_name $lhs] [clean_name $rhs]]
      continue
    }
    if {$cell eq "" && [regexp {^\s+(\\\S+|\S+)\s+(\\\S+\s|\S+)\s*\($} $line -> type raw]} {
      set cell [list [clean_name $type] [clean_name $raw]]
      set pins {}
      continue
    }
    if {$cell ne "" && [regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin expr]} {
      dict set pins $pin [string trim $expr]
      continue
    }
    if {$cell ne "" && [regexp {^\s*\);} $line]} {
      dict lappend module cells [list {*}$cell $pins]
      set cell ""
    }
  }
  return $module
}

# bits of a connection expression, most significant first
proc expand_bits {module expr} {
  set expr [string trim $expr]
  if {[string index $expr 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $expr 1 end-1] ","] {
      lappend bits {*}[expand_bits $module $part]
    }
    return $bits
  }
  if {[regexp {^(\\\S+\s|[^\s\[]+)\[(\d+):(\d+)\]$} $expr -> raw msb lsb]} {
    set name [clean_name $raw]
    set bits {}
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  set name [clean_name $expr]
  if {[dict exists $module widths $name] && [dict get $module widths $name] ne ""} {
    lassign [dict get $module widths $name] msb lsb
    set bits {}
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  return [list $name]
}

proc port_bits {module port} {
  set width [dict get $module widths $port]
  if {$width eq ""} {
    return [list $port]
  }
  lassign $width msb lsb
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

proc port_of_bit {module bit} {
  if {[dict exists $module ports $bit]} {
    return $bit
  }
  if {[regexp {^(.+)\[\d+\]$} $bit -> base] && [dict exists $module ports $base]} {
    return $base
  }
  return ""
}

proc module_name_for {modules path} {
  set suffix "\$hlu.[string map {/ .} $path]"
  foreach name [dict keys $modules] {
    if {[string range $name end-[expr {[string length $suffix] - 1}] end] eq $suffix} {
      return $name
    }
  }
  error "no module for $path"
}

# loop registers and slack, slow corner
proc flops_matching {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [is_flop [[$inst getMaster] getName]]} {
      set cell [sta::find_instance [$inst getName]]
      if {$cell eq "NULL" || $cell eq ""} {
        error "no timing instance for [$inst getName]"
      }
      lappend found $cell
    }
  }
  return $found
}

proc loop_figure {label from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no path for $label"
  }
  set end [lindex $ends 0]
  set cells {}
  foreach pin [[$end path] pins] {
    set name [get_full_name [$pin instance]]
    if {$name ne "" && $name ne [lindex $cells end]} {
      lappend cells $name
    }
  }
  set slack [expr {[$end slack] * 1e12}]
  note [format "  %-20s slack %7.1f ps, %2d cells from %s to %s" $label $slack [llength $cells] \
    [lindex $cells end] [lindex $cells 0]]
  report_checks -from $from -to $to -path_delay max -corner slow -fields {slew cap fanout} -digits 1
  return $slack
}

# loop registers as the functional constraints name them, with the B0 flags among the starts and ends
proc loop_registers {names} {
  set cells {}
  foreach name $names {
    lappend cells {*}[flops_matching "u_lookup_core/$name"]
  }
  return $cells
}

proc loop_report {stage} {
  global flags_path
  estimate_parasitics -placement
  note "$stage, SS, placement parasitics:"
  set lane {g_lane\\\[*\\\].u_queue}
  set bank {g_bank\\\[*\\\].u_arbiter}
  set rows [loop_registers [list $lane/row_\[ab\]*]]
  set pending [loop_registers [list $lane/pending_*]]
  set flags [flops_matching "$flags_path/*"]
  set starts [concat [loop_registers [list $lane/pending_* $lane/row_* $lane/select_* $lane/slot_lane_valid* \
    $lane/head* $lane/count* $lane/credits* $bank/mask* u_update/reserved* u_update/bank_open*]] $flags]
  set ends [concat $starts [loop_registers [list $bank/op_q* $bank/row_q* $bank/lanes_q* credit_ok* core_idle* \
    lane_done* lane_placeholder* lost_*]]]
  set figures [dict create]
  dict set figures row [loop_figure "row to row" $rows $rows]
  dict set figures pending [loop_figure "pending to pending" $pending $pending]
  dict set figures loop [loop_figure "whole loop" $starts $ends]
  if {[llength $flags] > 0} {
    dict set figures flag_to_loop [loop_figure "flag to loop" $flags $ends]
    dict set figures loop_to_flag [loop_figure "loop to flag" $starts $flags]
  }
  note [format "  design WNS %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  return $figures
}

set a0_figures [loop_report "A0 placed database"]

# netlists: the A0 one the database was placed from, and the B0 one of the trial synthesis
set a0_modules [index_netlist $a0_netlist]
set b0_modules [index_netlist $b0_netlist]
set a0_core [parse_module [dict get $a0_modules [module_name_for $a0_modules $core_path]]]
set b0_core [parse_module [dict get $b0_modules [module_name_for $b0_modules $core_path]]]

# B0 modules on the way from the candidates to the lookup core
set b0_parsed [dict create]
foreach path [concat $arbiter_paths $candidate_paths] {
  dict set b0_parsed $path [parse_module [dict get $b0_modules [module_name_for $b0_modules $path]]]
}

# Only the contents of the kept candidates modules and the new flags are spliced. A run with the A0
# netlist in place of B0 has no flags and measures the method without the change.
set spliced $candidate_paths
if {![catch {module_name_for $b0_modules $flags_path} name]} {
  dict set b0_parsed $flags_path [parse_module [dict get $b0_modules $name]]
  lappend spliced $flags_path
}
note "spliced modules: [llength $spliced] from [file tail [file dirname [file dirname [file dirname [file dirname [file dirname $b0_netlist]]]]]]"

set created_insts {}
set created_nets {}
set reused_insts {}
set removed_insts {}
set resolved [dict create]
set port_map [dict create]
set a0_mapped [dict create]

proc parent_of {path} {
  return [join [lrange [split $path /] 0 end-1] /]
}

proc leaf_of {path} {
  return [lindex [split $path /] end]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

proc free_name {path name} {
  global block
  set candidate [db_name $path $name]
  if {[$block findInst $candidate] eq "NULL" && [$block findNet $candidate] eq "NULL"} {
    return $candidate
  }
  return [db_name $path eco1_$name]
}

# a module's ports as database nets, found through the A0 cells on them
proc map_a0_ports {path module} {
  global block port_map
  set alias [dict create]
  foreach assign [dict get $module assigns] {
    lassign $assign lhs rhs
    dict set alias $rhs $lhs
  }
  set inside {}
  foreach cell [dict get $module cells] {
    lappend inside [db_name $path [lindex $cell 1]]
  }
  foreach cell [dict get $module cells] {
    lassign $cell type name pins
    set inst [$block findInst [db_name $path $name]]
    if {$inst eq "NULL"} continue
    dict for {pin expr} $pins {
      set local [clean_name $expr]
      if {[dict exists $alias $local]} {
        set local [dict get $alias $local]
      }
      set port [port_of_bit $module $local]
      if {$port eq ""} continue
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set direction [dict get $module ports $port]
      if {$direction eq "output" && [$iterm getIoType] ne "OUTPUT"} continue
      if {$direction eq "input" && [$iterm getIoType] eq "OUTPUT"} continue
      set key [list $path $local]
      if {[dict exists $port_map $key] && [dict get $port_map $key] ne $net} {
        # a repair buffer inside the module splits an input: keep the net driven from outside
        set driver [net_driver $net]
        if {$driver ne "NULL" && [lsearch -exact $inside [[$driver getInst] getName]] < 0} {
          dict set port_map $key $net
        }
        continue
      }
      dict set port_map $key $net
    }
  }
}

# an unchanged A0 module's ports, mapped once
proc map_a0_child {path} {
  global a0_mapped a0_modules
  if {[dict exists $a0_mapped $path]} return
  map_a0_ports $path [parse_module [dict get $a0_modules [module_name_for $a0_modules $path]]]
  dict set a0_mapped $path 1
}

proc new_net {path local} {
  global block created_nets
  set name [free_name $path $local]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  lappend created_nets $net
  return $net
}

# the database net of a local net of a spliced module, of a module on the way to it, or of the lookup core
proc resolve {path local} {
  global resolved b0_parsed port_map core_path
  set key [list $path $local]
  if {[dict exists $resolved $key]} {
    return [dict get $resolved $key]
  }
  if {[regexp {^\d+'[hb]} $local]} {
    error "constant $local at $path is not driven by a tie cell"
  }
  if {[dict exists $port_map $key]} {
    set net [dict get $port_map $key]
  } elseif {$path eq $core_path} {
    set net [resolve_core $local]
  } else {
    set module [dict get $b0_parsed $path]
    foreach assign [dict get $module assigns] {
      lassign $assign lhs rhs
      if {$lhs eq $local} {
        set net [resolve $path $rhs]
        dict set resolved $key $net
        return $net
      }
    }
    set port [port_of_bit $module $local]
    if {$port ne ""} {
      set net [resolve_through_parent $path $port $local]
    } else {
      set net [new_net $path $local]
    }
  }
  dict set resolved $key $net
  return $net
}

# a port bit reached through the instance's connection in its B0 parent
proc resolve_through_parent {path port bit} {
  global b0_parsed b0_core core_path
  set parent [parent_of $path]
  set parent_module [expr {$parent eq $core_path ? $b0_core : [dict get $b0_parsed $parent]}]
  set module [dict get $b0_parsed $path]
  foreach cell [dict get $parent_module cells] {
    lassign $cell type name pins
    if {$name ne [leaf_of $path]} continue
    set bits [expand_bits $parent_module [dict get $pins $port]]
    set index [lsearch -exact [port_bits $module $port] $bit]
    set parent_bit [lindex $bits $index]
    if {[dict get $module ports $port] eq "output"} {
      # the child drives it: the parent's net is created here unless it is a known boundary net
      set parent_key [list $parent $parent_bit]
      if {![dict exists $::resolved $parent_key] && ![dict exists $::port_map $parent_key]} {
        dict set ::resolved $parent_key [new_net $parent $parent_bit]
      }
    }
    return [resolve $parent $parent_bit]
  }
  error "no instance [leaf_of $path] in the B0 netlist of $parent"
}

# lookup core nets: outputs of spliced children, outputs of unchanged children and the core's ports
# through the A0 cells on them, public names of the database, and otherwise the B0 driving cone
proc resolve_core {local} {
  global block b0_core a0_core b0_modules core_path spliced port_map
  foreach cell [dict get $b0_core cells] {
    lassign $cell type name pins
    if {![dict exists $b0_modules $type]} continue
    set child "$core_path/$name"
    set module [child_module $child $type]
    dict for {port expr} $pins {
      if {[dict get $module ports $port] ne "output"} continue
      set index [lsearch -exact [expand_bits $b0_core $expr] $local]
      if {$index < 0} continue
      set child_key [list $child [lindex [port_bits $module $port] $index]]
      if {$child in $spliced} {
        if {[dict exists $port_map $child_key]} {
          return [dict get $port_map $child_key]
        }
        return [new_net $core_path $local]
      }
      map_a0_child $child
      if {[dict exists $port_map $child_key]} {
        return [dict get $port_map $child_key]
      }
      error "output $child_key of an unchanged module has no A0 cell on it"
    }
  }
  if {[port_of_bit $b0_core $local] ne ""} {
    if {![dict exists $port_map [list $core_path $local]]} {
      map_a0_ports $core_path $a0_core
    }
    if {[dict exists $port_map [list $core_path $local]]} {
      return [dict get $port_map [list $core_path $local]]
    }
    error "lookup core port $local has no A0 cell on it"
  }
  if {![regexp {^_\d+_$} $local]} {
    set net [$block findNet [db_name $core_path $local]]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return [copy_driver $local]
}

set child_modules [dict create]
proc child_module {path type} {
  global child_modules b0_modules
  if {![dict exists $child_modules $path]} {
    dict set child_modules $path [parse_module [dict get $b0_modules $type]]
  }
  return [dict get $child_modules $path]
}

# cell function without drive strength and threshold voltage
proc cell_function {master_name} {
  regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master_name {} base
  return $base
}

# input pins and nets in a form that is the same for any order of interchangeable pins
proc input_signature {function connections} {
  if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR)\d+$} $function]} {
    return [lsort [dict values $connections]]
  }
  if {[regexp {^(AO|OA|AOI|OAI)\d+$} $function]} {
    set groups [dict create]
    dict for {pin net} $connections {
      dict lappend groups [string index $pin 0] $net
    }
    return [lsort [lmap {letter nets} $groups {lsort $nets}]]
  }
  return [lsort -stride 2 -index 0 $connections]
}

# an A0 cell that already computes the function of a B0 cell, from the same nets
proc equivalent_a0_cell {type connections} {
  global created_insts removed_insts
  set function [cell_function $type]
  set signature [input_signature $function $connections]
  set first [lindex [dict values $connections] 0]
  foreach iterm [$first getITerms] {
    set inst [$iterm getInst]
    if {$inst in $created_insts || $inst in $removed_insts} continue
    set master [$inst getMaster]
    if {[cell_function [$master getName]] ne $function} continue
    set inputs [dict create]
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isSpecial] || [$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [[$other getMTerm] getName]
      if {[$other getIoType] eq "OUTPUT"} {
        lappend outputs [$other getNet]
      } else {
        dict set inputs $pin [$other getNet]
      }
    }
    if {[llength $outputs] == 1 && [input_signature $function $inputs] eq $signature} {
      return [list $inst [lindex $outputs 0]]
    }
  }
  return {}
}

# a B0 lookup core net with no A0 counterpart: an equal A0 cell where one exists, else a copy of the B0 cell
proc copy_driver {local} {
  global b0_core core_path reused_insts
  foreach cell [dict get $b0_core cells] {
    lassign $cell type name pins
    set master [[ord::get_db] findMaster $type]
    if {$master eq "NULL"} continue
    set output ""
    set connections [dict create]
    dict for {pin expr} $pins {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL"} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[clean_name $expr] eq $local} {
          set output $pin
        }
      } else {
        dict set connections $pin $expr
      }
    }
    if {$output eq ""} continue
    if {[is_flop $type] || [dict size $pins] != [dict size $connections] + 1} {
      error "lookup core cell $name ($type) would have to be copied"
    }
    dict for {pin expr} $connections {
      dict set connections $pin [resolve $core_path [clean_name $expr]]
    }
    set match [equivalent_a0_cell $type $connections]
    if {[llength $match] > 0} {
      lassign $match inst net
      if {$inst ni $reused_insts} {
        lappend reused_insts $inst
      }
      return $net
    }
    set net [new_net $core_path $local]
    dict set ::resolved [list $core_path $local] $net
    create_cell $core_path $type $name $pins
    return $net
  }
  error "no driver of $local in the B0 lookup core"
}

proc create_cell {path type name pins} {
  global block created_insts
  set master [[ord::get_db] findMaster $type]
  if {$master eq "NULL"} {
    error "no master $type"
  }
  set inst_name [free_name $path $name]
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} {
    error "cannot create $inst_name"
  }
  lappend created_insts $inst
  dict for {pin expr} $pins {
    [$inst findITerm $pin] connect [resolve $path [clean_name $expr]]
  }
  return $inst
}

proc by_master {insts} {
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
  }
  return [join [lmap {master count} [lsort -stride 2 -index 0 $counts] {string cat "$count $master"}] {, }]
}

# A0 candidates: map their ports, then remove their cells
set removed 0
set touched_nets {}
foreach path $candidate_paths {
  set a0_module [parse_module [dict get $a0_modules [module_name_for $a0_modules $path]]]
  map_a0_ports $path $a0_module
  foreach cell [dict get $a0_module cells] {
    lassign $cell type name pins
    if {[is_flop $type]} {
      error "register $name in $path"
    }
    set inst [$block findInst [db_name $path $name]]
    if {$inst eq "NULL"} {
      error "A0 cell $path/$name is not in the placed database"
    }
    lappend removed_insts $inst
  }
}
set removed_masters [by_master $removed_insts]
foreach inst $removed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend touched_nets $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
set removed_insts {}
note "removed: $removed A0 cells ($removed_masters)"

# B0 cells of the spliced modules
foreach path $spliced {
  foreach cell [dict get [dict get $b0_parsed $path] cells] {
    lassign $cell type name pins
    if {[dict exists $b0_modules $type]} {
      error "module $type inside $path"
    }
    create_cell $path $type $name $pins
  }
}
global_connect

# sweep buffers, inverters and tie cells that the removed logic leaves without loads
set swept 0
set queue $touched_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[lsearch -exact $created_insts $inst] >= 0} continue
  if {![regexp {^(BUF|INV|TIE|HB)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} {
      lappend queue $input
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend touched_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr swept
}

set empty_nets 0
foreach net [lsort -unique $touched_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty_nets
  }
}

# every candidate output keeps its A0 loads and a driver, and every net that a new cell reads has one
foreach key [dict keys $port_map] {
  lassign $key path local
  if {$path ni $candidate_paths} continue
  set module [parse_module [dict get $a0_modules [module_name_for $a0_modules $path]]]
  if {[dict get $module ports [port_of_bit $module $local]] ne "output"} continue
  set net [dict get $port_map $key]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [$driver getInst] ni $created_insts} {
    error "candidate output $path/$local is not driven by a new cell"
  }
}
foreach inst $created_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {$net eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[net_driver $net] eq "NULL" && [llength [$net getBTerms]] == 0} {
      error "[$inst getName]/[[$iterm getMTerm] getName] reads the undriven net [$net getName]"
    }
  }
}

# every arbiter cell that read a candidate in A0 reads a new cell now, through buffers at most; a clone
# of an A0 candidate cell made by the placement repair would keep the A0 pick on part of the loads
set pick_inputs 0
foreach path $arbiter_paths {
  set arbiter [parse_module [dict get $a0_modules [module_name_for $a0_modules $path]]]
  set candidate_bits {}
  foreach cell [dict get $arbiter cells] {
    lassign $cell type name pins
    if {$name eq "u_candidates"} {
      set candidate_bits [expand_bits $arbiter [dict get $pins candidate]]
    }
  }
  foreach assign [dict get $arbiter assigns] {
    lassign $assign lhs rhs
    if {$rhs in $candidate_bits} {
      lappend candidate_bits $lhs
    }
  }
  foreach cell [dict get $arbiter cells] {
    lassign $cell type name pins
    if {$name eq "u_candidates"} continue
    dict for {pin expr} $pins {
      if {[clean_name $expr] ni $candidate_bits} continue
      set inst [$block findInst [db_name $path $name]]
      if {$inst eq "NULL"} {
        error "A0 cell $path/$name is not in the placed database"
      }
      set driver [net_driver [[$inst findITerm $pin] getNet]]
      while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
      }
      if {$driver eq "NULL" || [$driver getInst] ni $created_insts} {
        error "$path/$name/$pin does not read a new candidate cell"
      }
      incr pick_inputs
    }
  }
}
note "pick inputs: $pick_inputs arbiter pins read the new candidates"

set new_flops 0
set groups [dict create candidates 0 flags 0 {lookup core} 0]
set core_created {}
foreach inst $created_insts {
  set name [$inst getName]
  if {[is_flop [[$inst getMaster] getName]]} {
    incr new_flops
  }
  if {[string match "*/u_candidates/*" $name]} {
    dict incr groups candidates
  } elseif {[string match "*/u_flags/*" $name]} {
    dict incr groups flags
  } else {
    dict incr groups {lookup core}
    lappend core_created $inst
  }
}
set added [expr {[llength $created_insts] - $removed - $swept}]
note "splice: [llength $created_insts] cells created ($new_flops registers), $removed A0 cells removed,\
  $swept buffers and ties left without loads removed, [llength $reused_insts] A0 cells reused in the lookup core,\
  [llength $created_nets] nets created"
note "created by module: [join [lmap {group count} $groups {string cat "$group $count"}] {, }]"
note "lookup core, created: [by_master $core_created]"
note "lookup core, A0 cells reused: [by_master $reused_insts]"
note "ECO 1 limit of 300 cells: [llength $created_insts] created, $added added after removals"

# seed each new cell at the mean of its placed neighbours, ignoring clock and reset fanout
set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $created_insts {
    if {[dict exists $placed $inst]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 64} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        if {[lsearch -exact $created_insts $neighbour] >= 0 && ![dict exists $placed $neighbour]} continue
        set box [$neighbour getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
if {[dict size $placed] != [llength $created_insts]} {
  error "[expr {[llength $created_insts] - [dict size $placed]}] new cells have no placed neighbour"
}

# legalise the new cells only: every other placed cell is locked meanwhile
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed $inst]} continue
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set seeds [dict create]
foreach inst $created_insts {
  dict set seeds $inst [$inst getLocation]
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
dict for {name where} $before {
  set inst [$block findInst $name]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $where} {
    incr moved
  }
}
set longest 0
foreach inst $created_insts {
  lassign [dict get $seeds $inst] seed_x seed_y
  lassign [$inst getLocation] x y
  set longest [expr {max($longest, abs($x - $seed_x) + abs($y - $seed_y))}]
}
note [format "placement: %d new cells legalised, at most %.2f um from their seeds; %d A0 cells moved" \
  [llength $created_insts] [expr {$longest / double([$block getDbUnitsPerMicron])}] $moved]

set b0_figures [loop_report "after the splice"]
foreach {key label} {row "row to row" pending "pending to pending" loop "whole loop"} {
  set a0 [dict get $a0_figures $key]
  set b0 [dict get $b0_figures $key]
  note [format "%s: before %.1f ps, after %.1f ps, change %.1f ps" $label $a0 $b0 [expr {$b0 - $a0}]]
}
write_db $out_dir/3_place_spliced.odb

# one setup repair round as an ECO round runs it; unchanged cells stay locked while the new and
# resized ones are legalised
set_dont_use $::env(DONT_USE_CELLS)
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing_helper -setup

set repair_added 0
set resized_a0 0
set resized_new 0
set locked {}
set new_names [lmap inst $created_insts {$inst getName}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr repair_added
    continue
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    if {[dict exists $before $name]} {
      incr resized_a0
    } else {
      incr resized_new
    }
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set repair_removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    incr repair_removed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved_a0 0
dict for {name where} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $where} {
    incr moved_a0
  }
}
note "repair: $repair_added cells added, $repair_removed removed, $resized_a0 A0 cells and $resized_new new cells resized,\
  $moved_a0 A0 cells moved in all"
note "ECO 1 with the repair: [expr {[llength $created_insts] + $repair_added}] cells created, [expr {$added + $repair_added - $repair_removed}]\
  added after removals"
set repaired_figures [loop_report "after the splice and one setup repair"]
foreach {key label} {row "row to row" pending "pending to pending" loop "whole loop"} {
  set a0 [dict get $a0_figures $key]
  set b0 [dict get $repaired_figures $key]
  note [format "%s: before %.1f ps, after repair %.1f ps, change %.1f ps" $label $a0 $b0 [expr {$b0 - $a0}]]
}

write_db $out_dir/3_place_repaired.odb
close $summary
