# spare cells for the B0 ECOs, in clusters of ten with their inputs on one tie cell per cluster
# each cluster is fixed in its row and stands in a hard blockage three rows high that keeps the global
# placer out of the room beside it; the blockage is made soft before legalisation, so that later repair
# may still use the room where it must

set hlu_spare_masters {
  NAND2x1 NOR2x1 INVx2 BUFx2 AOI22x1 OAI22x1 XNOR2x1 AND2x2 OR2x2 NAND3x1
}

proc hlu_spare_logic_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr count
  }
  return $count
}

# count: cells to place; box: {x_low y_low x_high y_high} in um; prefix names the cells and nets
proc hlu_place_spares {count box prefix} {
  global hlu_spare_masters
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {[$block findInst ${prefix}_0_tie] ne "NULL"} {
    utl::report "spares: $prefix already placed"
    return
  }

  set flavor L
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flavor]
  set masters [lmap name $hlu_spare_masters {$db findMaster ${name}_ASAP7_75t_$flavor}]
  if {$tie_master eq "NULL" || "NULL" in $masters} {
    utl::error FLW 980 "spares: a spare master is missing from the libraries"
  }

  set row_height [ord::microns_to_dbu 0.27]
  set site_width [ord::microns_to_dbu 0.054]
  set core [$block getCoreArea]
  set row_origin [$core yMin]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x_low y_low x_high y_high

  # clusters on a grid as square as the box allows
  set clusters [expr {int(ceil($count / double([llength $masters])))}]
  set aspect [expr {double($x_high - $x_low) / max(1, $y_high - $y_low)}]
  set columns [expr {max(1, min($clusters, int(round(sqrt($clusters * $aspect)))))}]
  set lines [expr {int(ceil($clusters / double($columns)))}]
  set pitch_x [expr {($x_high - $x_low) / $columns}]
  set pitch_y [expr {($y_high - $y_low) / $lines}]

  set placed 0
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set column [expr {$cluster % $columns}]
    set line [expr {$cluster / $columns}]
    set width [$tie_master getWidth]
    foreach master $masters {
      incr width [$master getWidth]
    }
    set x [expr {$x_low + int(($column + 0.5) * $pitch_x) - $width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set row [expr {int(($y_low + ($line + 0.5) * $pitch_y - $row_origin) / $row_height)}]
    set y [expr {$row_origin + $row * $row_height}]
    set orient [expr {$row % 2 ? "MX" : "R0"}]

    # tie cell first, then the spares to its east
    set net [odb::dbNet_create $block ${prefix}_${cluster}_tie_lo]
    $net setDoNotTouch 1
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
      $inst setPlacementStatus FIRM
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
      $inst setDoNotTouch 1
      if {$inst ne $tie} {
        incr placed
      }
    }

    # room of a row above and below and two microns either side
    set margin [ord::microns_to_dbu 2.0]
    set blockage [odb::dbBlockage_create $block [expr {max([$core xMin], $start - $margin)}] \
      [expr {max([$core yMin], $y - $row_height)}] [expr {min([$core xMax], $x + $margin)}] \
      [expr {min([$core yMax], $y + 2 * $row_height)}]]
  }
  global_connect
  utl::report [format "spares: %s %d cells in %d clusters over %.1f x %.1f um" $prefix $placed $clusters \
    [ord::dbu_to_microns [expr {$x_high - $x_low}]] [ord::dbu_to_microns [expr {$y_high - $y_low}]]]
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
