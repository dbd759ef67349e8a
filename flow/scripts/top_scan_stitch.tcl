# the partitions' chains reach their own scan ports through the RTL and are left as they are

set block [ord::get_db_block]

# clock port of a register, back through buffers, inverters and clock gates
proc hlu_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# registers whose D a flop's output reaches through buffers and inverters alone
proc hlu_next_flops {flop} {
  set found {}
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(INV|BUF|HB)} $master]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

# segments: each synchroniser's two stages together, every other flop alone
set flops {}
set second_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  if {[string match */first_q* [$inst getName]]} {
    set next [hlu_next_flops $inst]
    if {[llength $next] != 1} {
      utl::error FLW 972 "synchroniser [$inst getName] drives [llength $next] registers, not one second stage"
    }
    dict set second_stages [[lindex $next 0] getName] $inst
  }
}

set segments [dict create clk {} pclk {}]
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $second_stages $name]} continue
  set port [hlu_clock_port [$inst findITerm CLK]]
  if {![dict exists $segments $port]} {
    utl::error FLW 971 "$name is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  if {[string match */first_q* $name]} {
    dict lappend segments $port [list $x $y 1 $inst [hlu_next_flops $inst]]
  } else {
    dict lappend segments $port [list $x $y 0 $inst]
  }
}

# east along the lower half of a strip and back west along the upper half, so that a chain starts and
# ends near the scan pins on the west edge; a synchroniser never ends a chain, so the last single flop
# takes the end
proc hlu_chain_order {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set order [concat [lsort -integer -index 0 [lrange $entries 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 0 [lrange $entries $half end]]]
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && [lindex $order $index 2]} {
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 973 "a chain of synchronisers alone has no flop to end on"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  set chain {}
  foreach entry $order {
    lappend chain {*}[lrange $entry 3 end]
  }
  return $chain
}

# scan_in, each flop's QN into the next SI, and the last QN to scan_out in place of its constant
proc hlu_stitch {chain flops} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$previous getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
      set output [$buffer findITerm Y]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$buffer getName]_scan"]
      }
      set previous [$output getNet]
    }
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
    set constant [$sink getNet]
    $sink disconnect
    $sink connect $previous
  } else {
    set constant $port_net
    $port disconnect
    $port connect $previous
  }
  if {$constant ne "NULL" && [llength [$constant getBTerms]] == 0 && [llength [$constant getITerms]] == 1} {
    set tie [[lindex [$constant getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $constant
    }
  }
}

# port plan: band chains first, then one chain a partition, then the pclk chain
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_in] ne "NULL"} {
    lappend partitions $inst
  }
}
set band_chains [expr {$scan_ports - [llength $partitions] - 1}]
set apb_chain [expr {$scan_ports - 1}]
if {$band_chains < 1} {
  utl::error FLW 974 "$scan_ports scan ports leave no band chain beside [llength $partitions] partitions"
}

# partition chains: each partition's scan pins on a port between the band's and the pclk chain's
foreach inst $partitions {
  set net [[$inst findITerm scan_in] getNet]
  for {set depth 0} {$depth < 16 && [llength [$net getBTerms]] == 0} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] findITerm A]
      }
    }
    if {$driver eq "" || $driver eq "NULL"} break
    set net [$driver getNet]
  }
  set port [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
  if {![regexp {^scan_in\[(\d+)\]$} $port -> index] || $index < $band_chains || $index >= $apb_chain} {
    utl::error FLW 975 "[$inst getName] scan_in is driven from '$port', not from a partition chain's port"
  }
}

# band chains: equal shares of the clk segments by weight, strips from south to north
set entries [lsort -integer -index 1 [dict get $segments clk]]
set total 0
foreach entry $entries {
  incr total [expr {[lindex $entry 2] + 1}]
}
set lengths {}
set start 0
set taken 0
for {set chain 0} {$chain < $band_chains} {incr chain} {
  set target [expr {round(double($total) * ($chain + 1) / $band_chains)}]
  set end $start
  while {$end < [llength $entries] && $taken < $target} {
    incr taken [expr {[lindex $entries $end 2] + 1}]
    incr end
  }
  set chain_flops [hlu_chain_order [lrange $entries $start [expr {$end - 1}]]]
  hlu_stitch $chain $chain_flops
  lappend lengths [llength $chain_flops]
  set start $end
}

set apb_flops [hlu_chain_order [dict get $segments pclk]]
hlu_stitch $apb_chain $apb_flops
utl::report "scan: $band_chains band chains of $total flops, [join $lengths { }] each"
utl::report "scan: [llength $partitions] partition chains on ports $band_chains to [expr {$apb_chain - 1}]"
utl::report "scan: pclk chain $apb_chain of [llength $apb_flops] flops"
