# The partition's LEF obstructions on the routing layers M1 to M6, added as the top's own obstructions over each
# partition instance (a session of its own on the global-route database). The top's database keeps the partition
# master that it was floorplanned with; a later layout of the partition with the same pins may block more (the
# partition of bank-r11 blocks M1 to M6 96 nm further east than that of bank-r10), and these obstructions keep the
# top's routes clear of it. Where the master already carries the LEF's obstructions, the copies change nothing.
# The ECO stage then gives the partition instances the LEF's own master and removes the copies
# (top_eco_views.tcl), so that the layout's master equals the LEF that sign-off compares it with.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set lef $::env(HLU_BANK_VIEWS)/hlu_bank.lef

# the OBS rectangles of MACRO hlu_bank, in microns, by layer
set file [open $lef]
set in_macro 0
set in_obs 0
set layer ""
set rects {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
    set in_macro [expr {$name eq "hlu_bank"}]
    continue
  }
  if {!$in_macro} continue
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    continue
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    continue
  }
  if {!$in_obs} continue
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
  if {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x0 y0 x1 y1]} {
    if {[regexp {^M[1-6]$} $layer]} {
      lappend rects [list $layer $x0 $y0 $x1 $y1]
    }
    continue
  }
  if {[regexp {\S} $line]} {
    error "views obstruction: line not read in the OBS of hlu_bank in $lef: $line"
  }
}
close $file
if {[llength $rects] == 0} {
  error "views obstruction: $lef gives hlu_bank no obstruction on M1 to M6"
}

set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hlu_bank"} continue
  set orient [$inst getOrient]
  if {$orient ne "R0"} {
    error "views obstruction: [$inst getName] is placed $orient; only R0 is handled"
  }
  lassign [$inst getOrigin] origin_x origin_y
  puts "views obstruction: [$inst getName] $orient at $origin_x $origin_y"
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$origin_x + round($x0 * $units)}] [expr {$origin_y + round($y0 * $units)}] \
      [expr {$origin_x + round($x1 * $units)}] [expr {$origin_y + round($y1 * $units)}]
    incr added
  }
}
if {$added == 0} {
  error "views obstruction: no instance of hlu_bank"
}
puts "views obstruction: $added obstructions added"
write_db $::env(RESULTS_DIR)/5_1_grt.odb
