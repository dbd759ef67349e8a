# spare cells for the B0 ECOs, in clusters of ten with their inputs on one tie cell per cluster
# a fixed cluster stands in a hard blockage three rows high that keeps the global placer out of the room
# beside it; the blockage is made soft before legalisation, so that later repair may still use the room
# where it must

proc hlu_spare_logic_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr count
  }
  return $count
}

proc hlu_spare_row {block y} {
  set best NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$best eq "NULL" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} {
      set best $row
    }
  }
  return $best
}

# first x at or east of x where width fits the row between the cells already placed in it (taps)
proc hlu_spare_free_x {block row x width site_width} {
  set row_box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
    lappend taken [list [$box xMin] [$box xMax]]
  }
  set origin [lindex [$row getOrigin] 0]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$origin + (($high - $origin + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$row_box xMax]} {
    utl::error FLW 982 "spares: no room for a cluster in row [$row getName]"
  }
  return $x
}

# count: cells to place; box: {x_low y_low x_high y_high} in um; prefix names the cells and nets
proc hlu_place_spares {count box prefix {fixed 1}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {[$block findInst ${prefix}_0_tie] ne "NULL"} {
    utl::report "spares: $prefix already placed"
    return {}
  }

  set flavor L
  set names {NAND2x1 NOR2x1 INVx2 BUFx2 AOI22x1 OAI22x1 XNOR2x1 AND2x2 OR2x2 NAND3x1}
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flavor]
  set masters [lmap name $names {$db findMaster ${name}_ASAP7_75t_$flavor}]
  if {$tie_master eq "NULL" || "NULL" in $masters} {
    utl::error FLW 980 "spares: a spare master is missing from the libraries"
  }

  set row_height [ord::microns_to_dbu 0.27]
  set site_width [ord::microns_to_dbu 0.054]
  set core [$block getCoreArea]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x_low y_low x_high y_high

  # clusters on a grid as square as the box allows
  set clusters [expr {int(ceil($count / double([llength $masters])))}]
  set aspect [expr {double($x_high - $x_low) / max(1, $y_high - $y_low)}]
  set columns [expr {max(1, min($clusters, int(round(sqrt($clusters * $aspect)))))}]
  set lines [expr {int(ceil($clusters / double($columns)))}]
  set pitch_x [expr {($x_high - $x_low) / $columns}]
  set pitch_y [expr {($y_high - $y_low) / $lines}]

  set placed 0
  set created {}
  set tie_nets {}
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set column [expr {$cluster % $columns}]
    set line [expr {$cluster / $columns}]
    set width [$tie_master getWidth]
    foreach master $masters {
      incr width [$master getWidth]
    }
    set x [expr {$x_low + int(($column + 0.5) * $pitch_x) - $width / 2}]
    set target [expr {$y_low + int(($line + 0.5) * $pitch_y)}]
    set row [hlu_spare_row $block $target]
    set y [[$row getBBox] yMin]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
    set x [hlu_spare_free_x $block $row $x $width $site_width]
    set orient [$row getOrient]

    # tie cell first, then the spares to its east
    set net [odb::dbNet_create $block ${prefix}_${cluster}_tie_lo]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_${cluster}_tie]
    set start $x
    set cells [list $tie]
    foreach master $masters {
      set inst [odb::dbInst_create $block $master ${prefix}_${cluster}_[string tolower [regsub {_ASAP7.*} [$master getName] {}]]]
      lappend cells $inst
    }
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus [expr {$fixed ? "FIRM" : "PLACED"}]
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {$inst eq $tie && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $net
        } elseif {$inst ne $tie && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $net
        }
      }
      lappend created $inst
      if {$inst ne $tie} {
        incr placed
      }
    }
    lappend tie_nets $net

    # room of a row above and below and two microns either side
    if {$fixed} {
      set margin [ord::microns_to_dbu 2.0]
      odb::dbBlockage_create $block [expr {max([$core xMin], $start - $margin)}] \
        [expr {max([$core yMin], $y - $row_height)}] [expr {min([$core xMax], $x + $margin)}] \
        [expr {min([$core yMax], $y + 2 * $row_height)}]
    }
  }

  # supplies first, since global_connect skips a cell that is held
  global_connect
  foreach inst $created {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  utl::report [format "spares: %s %d cells in %d clusters over %.1f x %.1f um" $prefix $placed $clusters \
    [ord::dbu_to_microns [expr {$x_high - $x_low}]] [ord::dbu_to_microns [expr {$y_high - $y_low}]]]
  return $created
}

proc hlu_soften_spare_blockages {} {
  set block [ord::get_db_block]
  set ties [lmap inst [$block getInsts] {
    if {![string match *_spare_*_tie [$inst getName]]} continue
    set inst
  }]
  set softened 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach tie $ties {
      lassign [$tie getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $blockage setSoft
        incr softened
        break
      }
    }
  }
  utl::report "spares: $softened blockages made soft before legalisation"
}
