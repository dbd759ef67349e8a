# SLVT share of the standard cells of one level, from a database (.odb) or a Verilog netlist (.v)
# tap, filler and decap cells carry no logic and are left out of the count; tie cells are logic cells of the
# netlist and are counted, and macros and partition instances belong to their own level and are left out
# usage: openroad -no_init -exit scripts/vt_share.tcl, with DESIGN and LEVEL in the environment

set limit_percent 25.0

proc share_fail {message} {
  puts "FAIL SLVT share: $message"
  exit 1
}

foreach name {DESIGN LEVEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    share_fail "$name is not set"
  }
}
set design $::env(DESIGN)
set level $::env(LEVEL)
if {![file readable $design] || [file size $design] == 0} {
  share_fail "cannot read $design"
}

# master name of every instance
set masters {}
if {[string match *.odb $design]} {
  read_db $design
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    share_fail "$design holds no block"
  }
  if {[$block getName] ne $level} {
    share_fail "$design holds [$block getName], not $level"
  }
  foreach inst [$block getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
} elseif {[string match *.v $design]} {
  set channel [open $design]
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*[(;]?\s*$} $line -> name] || [regexp {^\s*module\s+(\S+)\s*\(} $line -> name]} {
      set module $name
      continue
    }
    if {$module eq $level && [regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(} $line -> master instance]
        && $master ni {module input output inout wire assign}} {
      lappend masters $master
    }
  }
  close $channel
  if {$module eq ""} {
    share_fail "no module found in $design"
  }
} else {
  share_fail "$design is neither an .odb nor a .v file"
}
if {[llength $masters] == 0} {
  share_fail "no instances of $level found in $design"
}

# count by flavor
array set cells {SL 0 L 0 R 0 SRAM 0}
set taps 0
set fill 0
set ties 0
set others 0
foreach master $masters {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
    incr others
    continue
  }
  if {[string match TAPCELL* $master]} {
    incr taps
    continue
  }
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    incr fill
    continue
  }
  if {![info exists cells($flavor)]} {
    share_fail "$master has the unknown Vt flavor $flavor"
  }
  if {[string match TIE* $master]} {
    incr ties
  }
  incr cells($flavor)
}
set counted [expr {$cells(SL) + $cells(L) + $cells(R) + $cells(SRAM)}]
if {$counted == 0} {
  share_fail "no standard logic cells in $design"
}
set share [expr {100.0 * $cells(SL) / $counted}]

puts [format "SLVT share %s: %.2f%% of %d standard cells (SLVT %d, LVT %d, RVT %d, SRAM Vt %d, tie cells %d counted)" \
  $level $share $counted $cells(SL) $cells(L) $cells(R) $cells(SRAM) $ties]
puts [format "left out: %d tap, %d fill or decap, %d macro or partition instances" $taps $fill $others]
if {$share > $limit_percent} {
  puts [format "FAIL SLVT share %s: %.2f%% is over the specification's %.0f%%" $level $share $limit_percent]
  exit 1
}
puts [format "PASS SLVT share %s: %.2f%%, limit %.0f%%" $level $share $limit_percent]
