# Partition master of the routed top made equal to the partition's LEF, ahead of the ECO stage (a session of its
# own, reading HLU_ECO_VIEWS_IN and writing HLU_ECO_VIEWS_OUT in the results folder).
#
# The top's database keeps the partition master that it was floorplanned with. A later layout of the partition
# may give the same pins with other obstructions (the partition of bank-r11 blocks M1 to M6 96 nm further east
# than that of bank-r10), and the global-route stage then adds the new obstructions as the top's own
# (top_views_obstruction.tcl), so that routing keeps clear of them. Sign-off compares the master in the layout
# with the LEF that it is given, so here the LEF is read as a library of its own, each partition instance takes
# its master, the old master is destroyed, and the top's own copies of the obstructions go. The LEF's pins must
# equal the old master's, or the session stops. A database whose master already equals the LEF is written
# unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HLU_ECO_VIEWS_IN) 5_route.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set lef $::env(HLU_BANK_VIEWS)/hlu_bank.lef

proc views_shapes {boxes} {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}
proc views_pins {master} {
  set pins {}
  foreach term [$master getMTerms] {
    set boxes [concat {*}[lmap pin [$term getMPins] { $pin getGeometry }]]
    lappend pins [list [$term getName] [$term getIoType] [views_shapes $boxes]]
  }
  return [lsort $pins]
}
proc views_obstructions {master} {
  views_shapes [lmap box [$master getObstructions] { if {[$box isVia]} continue; set box }]
}

set old [$db findMaster hlu_bank]
if {$old eq "NULL"} {
  error "views: the database has no master hlu_bank"
}
# the LEF under a library name of its own, since the database already has a library hlu_bank
set copy $::env(RESULTS_DIR)/hlu_bank_views.lef
file copy -force $lef $copy
read_lef -library $copy
# the copy goes at once: KLayout's GDS merge reads every LEF beside the DEF, and with this one there it stopped
# on a duplicate MACRO hlu_bank (run top-e8)
file delete $copy
set lib [$db findLib hlu_bank_views]
if {$lib eq "NULL"} {
  error "views: $lef gave no library"
}
set new [$lib findMaster hlu_bank]
if {$new eq "NULL"} {
  error "views: $lef has no MACRO hlu_bank"
}
if {[views_pins $old] ne [views_pins $new]} {
  error "views: the pins of $lef differ from those of the partition master in the database"
}
if {[views_obstructions $old] eq [views_obstructions $new] && [$old getWidth] == [$new getWidth] \
  && [$old getHeight] == [$new getHeight]} {
  puts "views: the partition master already equals $lef"
} else {
  set swapped 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $old} {
      if {![$inst swapMaster $new]} {
        error "views: [$inst getName] did not take the master of $lef"
      }
      incr swapped
    }
  }
  odb::dbMaster_destroy $old
  set found [$db findMaster hlu_bank]
  if {$found ne $new} {
    error "views: hlu_bank still names the old master"
  }
  puts "views: $swapped partition instances take the master of $lef"
  # the top's obstructions that lie within a partition instance's outline
  set outlines [lmap inst [$block getInsts] {
    if {[$inst getMaster] ne $new} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    foreach outline $outlines {
      lassign $outline x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
        odb::dbObstruction_destroy $obstruction
        incr removed
        break
      }
    }
  }
  puts "views: $removed of the top's obstructions over the partitions removed"
}
foreach layer_box [views_obstructions $new] {
  puts "views: obstruction $layer_box"
}
write_db $::env(RESULTS_DIR)/$::env(HLU_ECO_VIEWS_OUT)
