# band chains stitched by location after global placement: eight core chains in horizontal strips of
# the band, and one pclk chain; each runs east along the lower half of its strip and back west along
# the upper half, so that it starts and ends near its scan pins on the west edge; the partitions'
# chains pass through their own scan pins
# each synchroniser stays one segment, first stage then second, and never ends a chain

set block [ord::get_db_block]

# clock domain of a register: follow its clock net back through buffers, inverters and gates to a port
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

# the register that a flop's output reaches through inverters and buffers alone
proc hlu_next_flop {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(INV|BUF|HB)} $master] && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

# segments: a synchroniser's first stage with the register that it feeds, every other flop alone
set flops {}
set second_stages {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    if {[string match */first_q* [$inst getName]]} {
      set second [hlu_next_flop $inst]
      if {$second eq ""} {
        utl::error FLW 972 "synchroniser [$inst getName] drives no second stage"
      }
      dict set second_stages [$second getName] $inst
    }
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
    set second [hlu_next_flop $inst]
    dict lappend segments $port [list $x $y 1 $inst $second]
  } else {
    dict lappend segments $port [list $x $y 0 $inst]
  }
}

# out east along the lower half, back west along the upper half; a synchroniser at a chain's end
# trades places with the last flop before it
proc hlu_chain_order {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set order [concat [lsort -integer -index 0 [lrange $entries 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 0 [lrange $entries $half end]]]
  set index [expr {[llength $order] - 1}]
  while {$index > 0 && [lindex $order $index 2]} {
    incr index -1
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  set flops {}
  foreach entry $order {
    lappend flops {*}[lrange $entry 3 end]
  }
  return $flops
}

# scan_in, each flop's QN into the next SI, and the last QN to scan_out in place of its constant
proc hlu_stitch {chain flops} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
  if {[llength [$constant getBTerms]] == 0 && [llength [$constant getITerms]] == 1} {
    set tie [[lindex [$constant getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $constant
    }
  }
}

# core chains: equal shares of the clk domain, south to north
set core_chains 8
set entries [lsort -integer -index 1 [dict get $segments clk]]
set share [expr {int(ceil(double([llength $entries]) / $core_chains))}]
set longest 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set flops [hlu_chain_order [lrange $entries [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]]
  hlu_stitch $chain $flops
  set longest [expr {max($longest, [llength $flops])}]
}

# the pclk chain, on the last scan port
set apb_chain [expr {[llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]] - 1}]
set apb_flops [hlu_chain_order [dict get $segments pclk]]
hlu_stitch $apb_chain $apb_flops
utl::report [format "scan: %d core chains of at most %d flops, pclk chain %d of %d flops" \
  $core_chains $longest $apb_chain [llength $apb_flops]]
