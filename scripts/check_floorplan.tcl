# holds a placed database and the flow's settings to the floorplan and scan targets
# usage: openroad -no_init -exit scripts/check_floorplan.tcl  with LEVEL, ODB and CONFIG in the environment
# SCAN_SUMMARY names a file for the level's chains, and the top reads its partition's from PARTITION_SCAN

set level $::env(LEVEL)
set config_file $::env(CONFIG)
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
set checked 0

proc report_item {name passed detail} {
    global failures checked
    incr checked
    if {$passed} {
        puts "pass $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# targets by level
if {$level eq "hlu_bank"} {
    set utilization_range {0.44 0.60}
    set aspect_range {}
    set top_layer M6
    set pin_layers {M3 M5}
    set north_patterns {*}
    set west_patterns {}
    set max_chain_flops 1300
} elseif {$level eq "hlu"} {
    set utilization_range {0.40 0.75}
    set aspect_range {2.25 2.75}
    set top_layer M7
    set pin_layers {M3 M5 M4 M6}
    set north_patterns {clk rst_n req_* res_* upd_*}
    set west_patterns {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*}
    set max_chain_flops 1300
} else {
    puts "FAIL level: unknown level $level"
    exit 1
}

# flow settings: routing layers
set text [read [open $config_file]]
if {[regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> layer]} {
    report_item routing_layer [expr {$layer eq $top_layer}] "MAX_ROUTING_LAYER $layer, target $top_layer"
} else {
    report_item routing_layer 0 "MAX_ROUTING_LAYER is not set in $config_file"
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {[llength $aspect_range] == 2} {
    set aspect [expr {$die_width / $die_height}]
    lassign $aspect_range low high
    report_item aspect [expr {$aspect >= $low && $aspect <= $high}] [format "%.2f:1 (%.1f x %.1f um), target %s to %s with the long edge north" $aspect $die_width $die_height $low $high]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
report_item utilization [expr {$utilization >= $low && $utilization <= $high}] [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), range %.0f to %.0f%%" [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $low}] [expr {100 * $high}]]

# macros: placed, upright or mirrored only, inside the core, no overlap, no cell in the keep-out
set bad_orient {}
set outside {}
set unplaced {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend unplaced [$inst getName]
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
report_item macro_orientation [expr {[llength $bad_orient] == 0}] "[llength $macros] macros, quarter-turned: [join $bad_orient {, }]"
report_item macro_placed [expr {[llength $unplaced] == 0}] "unplaced: [join $unplaced {, }]"
report_item macro_inside [expr {[llength $outside] == 0}] "outside the core: [join $outside {, }]"

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
        }
    }
}
report_item macro_overlap [expr {[llength $overlaps] == 0}] "overlapping pairs: [join $overlaps {, }]"

# keep-out: no standard cell within the macro halo
set halo_um [expr {[info exists ::env(KEEPOUT_UM)] ? $::env(KEEPOUT_UM) : 1.0}]
set halo [expr {int($halo_um * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set c [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$c xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$c xMax] && [$c yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$c yMax]} {
            incr intruders
        }
    }
}
report_item keepout [expr {$intruders == 0}] "$intruders cells within $halo_um um of a macro"

# pins: sides and layers
proc pin_side {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] == [$die yMax]} {
                lappend sides [list north $layer [expr {([$box xMin] + [$box xMax]) / 2}]]
            } elseif {[$box xMin] == [$die xMin]} {
                lappend sides [list west $layer [expr {([$box yMin] + [$box yMax]) / 2}]]
            } elseif {[$box yMin] == [$die yMin]} {
                lappend sides [list south $layer 0]
            } elseif {[$box xMax] == [$die xMax]} {
                lappend sides [list east $layer 0]
            }
        }
    }
    return [lindex $sides 0]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set wrong_side {}
set wrong_layer {}
set unplaced_pins {}
set positions [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side [pin_side $bterm]
    if {$side eq ""} {
        lappend unplaced_pins $name
        continue
    }
    lassign $side edge layer position
    dict set positions $name $position
    if {[matches $name $west_patterns]} {
        set expected west
    } elseif {[matches $name $north_patterns]} {
        set expected north
    } else {
        set expected none
    }
    if {$edge ne $expected} {
        lappend wrong_side "$name ($edge)"
    }
    if {$layer ni $pin_layers} {
        lappend wrong_layer "$name ($layer)"
    }
}
report_item pins_placed [expr {[llength $unplaced_pins] == 0}] "[llength $unplaced_pins] signal pins off the die edge: [lrange $unplaced_pins 0 9]"
report_item pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins on the wrong edge: [lrange $wrong_side 0 9]"
report_item pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins off layers $pin_layers: [lrange $wrong_layer 0 9]"

# top: lane order along the north edge, lane 0 west, update port east of lane 7
if {$level eq "hlu"} {
    set previous -1
    set order_ok 1
    set detail {}
    for {set lane 0} {$lane < 8} {incr lane} {
        set xs {}
        for {set bit [expr {112 * $lane}]} {$bit < 112 * ($lane + 1)} {incr bit} {
            if {[dict exists $positions "req_key\[$bit\]"]} {
                lappend xs [dict get $positions "req_key\[$bit\]"]
            }
            }
        if {[llength $xs] == 0} {
            set order_ok 0
            lappend detail "lane $lane has no placed key pins"
            continue
        }
        set low [tcl::mathfunc::min {*}$xs]
        set high [tcl::mathfunc::max {*}$xs]
        if {$low <= $previous} {
            set order_ok 0
            lappend detail "lane $lane starts west of lane [expr {$lane - 1}]"
        }
        set previous $high
    }
    set update_xs {}
    dict for {name x} $positions {
        if {[string match upd_* $name]} {
            lappend update_xs $x
        }
    }
    if {[llength $update_xs] == 0 || [tcl::mathfunc::min {*}$update_xs] <= $previous} {
        set order_ok 0
        lappend detail "update pins are not east of lane 7"
    }
    report_item pin_order $order_ok "lane order west to east: [join $detail {; }]"
}

# scan chains: each scan_in port traced through buffers, inverters, scan flops and partition chains
proc clock_port {net} {
    global clock_ports
    set start $net
    if {[dict exists $clock_ports $start]} {
        return [dict get $clock_ports $start]
    }
    # the balanced tree and the ECO stage's clock buffers put over 32 cells between a register and its port
    set port ""
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            set port [[lindex [$net getBTerms] 0] getName]
            break
        }
        set input "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set input [$driver findITerm CLK]
                if {$input eq "NULL"} {
                    set input [$driver findITerm A]
                }
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    dict set clock_ports $start $port
    return $port
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# where a net leads through repeaters: scan inputs, partition inputs with a chain, and scan_out ports
proc scan_sinks {net} {
    global beads
    set sinks {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
        set next_nets {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend sinks [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI"} {
                    lappend sinks [list flop $inst]
                } elseif {[dict exists $beads "$master $pin"]} {
                    lappend sinks [list bead $inst $pin]
                } elseif {[is_repeater $inst]} {
                    lappend next_nets [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next_nets
    }
    return $sinks
}

# registers whose D a flop's output reaches through repeaters alone
proc data_successors {flop} {
    set found {}
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next_nets {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found [$inst getName]
                } elseif {[is_repeater $inst]} {
                    lappend next_nets [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next_nets
    }
    return $found
}

# partition chains, from the partition's own check: master, input pin, output pin, flops, clock pin
set beads [dict create]
if {$level eq "hlu"} {
    if {![info exists ::env(PARTITION_SCAN)] || ![file readable $::env(PARTITION_SCAN)]} {
        puts "FAIL scan_partitions: PARTITION_SCAN does not name the partition check's chain summary"
        exit 1
    }
    set summary [open $::env(PARTITION_SCAN)]
    while {[gets $summary line] >= 0} {
        lassign $line master in_pin out_pin flops clock
        dict set beads "$master $in_pin" [list $out_pin $flops $clock]
    }
    close $summary
}

set clock_ports [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}

set chains 0
set ports 0
set longest 0
set on_chains 0
set chain_faults {}
set clock_faults {}
set chain_summary {}
set visited [dict create]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^scan_in(\[\d+\])?$} $port -> index]} {
        continue
    }
    incr ports
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set first_stage ""
    set end ""
    while {$end eq ""} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            set end "$port forks or breaks after $length flops ([llength $sinks] scan sinks)"
            break
        }
        lassign [lindex $sinks 0] kind object pin
        if {$first_stage ne ""} {
            if {$kind eq "port"} {
                lappend chain_faults "$port ends on synchroniser first stage [$first_stage getName]"
            } elseif {$kind ne "flop" || [$object getName] ni [data_successors $first_stage]} {
                lappend chain_faults "$port: synchroniser first stage [$first_stage getName] is not followed by its second stage"
            }
            set first_stage ""
        }
        if {$kind eq "port"} {
            if {$object ne "scan_out$index"} {
                set end "$port ends at $object"
            } else {
                set end done
            }
            break
        }
        set name [$object getName]
        if {[dict exists $visited $name]} {
            set end "$port meets $name a second time"
            break
        }
        dict set visited $name 1
        if {$kind eq "flop"} {
            incr length
            incr on_chains
            dict set clocks [clock_port [[$object findITerm CLK] getNet]] 1
            if {[string match *first_q* $name]} {
                set first_stage $object
            }
            set net [[$object findITerm QN] getNet]
        } else {
            lassign [dict get $beads "[[$object getMaster] getName] $pin"] out_pin flops clock
            incr length $flops
            dict set clocks [clock_port [[$object findITerm $clock] getNet]] 1
            set net [[$object findITerm $out_pin] getNet]
        }
    }
    if {$end ne "done"} {
        lappend chain_faults $end
        continue
    }
    if {$length > 0} {
        incr chains
    }
    set longest [expr {max($longest, $length)}]
    if {[dict size $clocks] != 1 || [dict keys $clocks] eq ""} {
        lappend clock_faults "$port clocked from [join [dict keys $clocks] {, }]"
    }
    lappend chain_summary [list $port scan_out$index $length [lindex [dict keys $clocks] 0]]
}
report_item scan_chains [expr {$ports > 0 && $chains == $ports}] "$chains chains from $ports scan inputs to their own scan outputs"
report_item scan_length [expr {$chains > 0 && $longest <= $max_chain_flops}] "longest chain $longest flops, limit $max_chain_flops"
report_item scan_structure [expr {[llength $chain_faults] == 0}] [join [lrange $chain_faults 0 9] {; }]
report_item scan_clocks [expr {[llength $clock_faults] == 0}] "one clock a chain: [join [lrange $clock_faults 0 9] {; }]"
report_item scan_coverage [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on chains"

# spare cells for the B0 ECOs: about 1% of the level's logic cells, inputs on a tie cell, held from repair,
# in the compare column of the partition and over the lookup core at the top
set logic_cells 0
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match *_spare_* [$inst getName]] && ![string match TIE* [$master getName]]} {
        lappend spares $inst
    } else {
        incr logic_cells
    }
}
set spare_faults {}
if {$level eq "hlu_bank"} {
    set area_low [$core xMin]
    set area_high [$core xMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [string match *value* [$inst getName]]} continue
        set box [$inst getBBox]
        if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
            set area_low [expr {max($area_low, [$box xMax])}]
        } else {
            set area_high [expr {min($area_high, [$box xMin])}]
        }
    }
    set area_name "compare column"
} else {
    set xs [lsort -integer [lmap inst [$block getInsts] {
        if {![string match u_lookup_core/* [$inst getName]]} continue
        lindex [$inst getLocation] 0
    }]]
    set area_low [lindex $xs [expr {[llength $xs] / 20}]]
    set area_high [lindex $xs [expr {[llength $xs] * 19 / 20}]]
    set area_name "lookup core's middle 90%"
}
foreach inst $spares {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![$inst isPlaced] || $x < $area_low || $x > $area_high} {
        lappend spare_faults "$name outside the $area_name"
    }
    if {![$inst isDoNotTouch]} {
        lappend spare_faults "$name not held from repair"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            lappend spare_faults "$name/[[$iterm getMTerm] getName] not tied low"
        }
    }
}
set room_area 0.0
set room_taken 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set room_area [expr {$room_area + double([$box getDX]) * [$box getDY]}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [lsearch -exact $spares $inst] >= 0} continue
        set cell [$inst getBBox]
        set width [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
        set height [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
        if {$width > 0 && $height > 0} {
            set room_taken [expr {$room_taken + double($width) * $height}]
        }
    }
}
set spare_share [expr {$logic_cells > 0 ? 100.0 * [llength $spares] / $logic_cells : 0.0}]
report_item spare_cells [expr {$spare_share >= 0.75}] [format "%d spare cells, %.2f%% of %d logic cells, at least 0.75%%" \
    [llength $spares] $spare_share $logic_cells]
report_item spare_placement [expr {[llength $spares] > 0 && [llength $spare_faults] == 0}] \
    "[llength $spares] in the $area_name [um $area_low] to [um $area_high] um: [join [lrange $spare_faults 0 9] {; }]"
puts [format "spare room: %.1f um2 beside the spares, %.1f%% of it taken by other logic cells" \
    [expr {$room_area / $dbu / $dbu}] [expr {$room_area > 0 ? 100.0 * $room_taken / $room_area : 0.0}]]

# chain summary for the level above
if {[info exists ::env(SCAN_SUMMARY)]} {
    set summary [open $::env(SCAN_SUMMARY) w]
    foreach chain $chain_summary {
        lassign $chain in_pin out_pin flops clock
        puts $summary [list $level $in_pin $out_pin $flops $clock]
    }
    close $summary
}

puts "floorplan check $level: $checked checks, $failures failed"
if {$failures > 0} {
    exit 1
}
