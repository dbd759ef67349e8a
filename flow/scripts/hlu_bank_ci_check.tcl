source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# the committed constraints alone: every name matches
sta::redirect_string_begin
source $::env(HLU_BANK_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[string match "*not found*" $line]} {
    lappend failures "sdc: $line"
  }
}

# every endpoint clocked and constrained, every port delayed, no loop
sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[string match "Warning*" $line]} {
    lappend failures "constraints: $line"
  }
}

# macros inside the core, on the manufacturing grid with pins on M4 tracks, upright or mirrored, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  lassign [$macro getOrigin] x y
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend failures "macro: $name is not placed"
  }
  if {[$macro getOrient] ni {R0 R180 MX MY}} {
    lappend failures "macro: $name is turned by a quarter ([$macro getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[lsearch -exact -integer $m4_tracks $center] < 0} {
      lappend failures "macro: pin [$iterm getName] of $name is off the M4 tracks"
    }
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# the grid reaches every pin once the cells stand in rows, legalized in this session only
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 903 "ci check: [llength $failures] failures"
}
puts "ci check: passed"
