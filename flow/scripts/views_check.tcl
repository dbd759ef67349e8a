read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set folder $::env(HLU_VIEWS_NEW)
set level [$block getName]
set failures {}

proc hlu_read {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# abstract: outline and pins of the final database
set lef [hlu_read $folder/$level.lef]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> width height]
    || abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  lappend failures "lef: outline is not the die's $die_width x $die_height"
}
set lef_pins [lsort [lmap {- name} [regexp -all -inline {\n\s*PIN\s+(\S+)} $lef] {set name}]]
if {$lef_pins ne $ports} {
  lappend failures "lef: [llength $lef_pins] pins for [llength $ports] ports"
}

# timing views: each at its own corner, with the clock-to-output of that corner
set previous 0.0
foreach {corner voltage} {fast 0.77 typical 0.70 slow 0.63} {
  set lib [hlu_read $folder/${level}_$corner.lib]
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $lib -> nominal] || abs($nominal - $voltage) > 0.001} {
    lappend failures "$corner: not characterized at $voltage V"
  }
  set lib_pins [lsort [lmap {- name} [regexp -all -inline {pin\("([^"]+)"\)} $lib] {set name}]]
  if {$lib_pins ne $ports} {
    lappend failures "$corner: [llength $lib_pins] pins for [llength $ports] ports"
  }
  set worst 0.0
  foreach {- values} [regexp -all -inline {timing_type : rising_edge;[^\}]*?cell_rise\([^)]*\)\s*\{[^\}]*?values\(([^)]*)\)} $lib] {
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $values] {
      set worst [expr {max($worst, $value)}]
    }
  }
  if {$worst <= $previous} {
    lappend failures "$corner: longest clock-to-output $worst ps is not above the faster corner's $previous ps"
  }
  utl::report [format "views: %s at %s V, longest clock-to-output %.1f ps, %d pins" $corner $nominal $worst [llength $lib_pins]]
  set previous $worst
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 904 "views check: [llength $failures] failures"
}
utl::report "views check: passed"
