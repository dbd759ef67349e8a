# sram input hold margin released
# the routed stages, their reports and the views see the clock's own uncertainty again
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"]
unset_clock_uncertainty -setup -hold $sram_clocks
utl::report "hold: [llength $sram_clocks] SRAM clock pins back on the clock's uncertainty"

# response paths short of the margin
# the global-route repair leaves the 200 ps output budget with a few ps, which extraction and sign-off's
# reference register take back (resp_way[1] -7.5 ps at SS in sign-off after +0.6 ps here), so each cell on
# such a path is tried at a few larger drives of its family and kept at the best
set output_margin 20
set drives {
  INV {INVx2 INVx3 INVx4}
  BUF {BUFx4f BUFx6f BUFx8}
  SDFH {SDFHx2 SDFHx3 SDFHx4}
}
proc hlu_output_slack {port} {
  set path [find_timing_paths -to $port -path_delay max]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

estimate_parasitics -global_routing
global_route -start_incremental
set resized 0
set short 0
foreach port [get_ports {resp_hit* resp_way* resp_value* resp_parity_errors*}] {
  set slack [hlu_output_slack $port]
  if {$slack >= $output_margin} continue
  incr short
  set path [find_timing_paths -to $port -path_delay max]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    lappend cells [get_cells -of_objects $pin]
  }
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {![regexp {^([A-Z]+)x\d+f?_ASAP7_75t_L$} $master -> family] || ![dict exists $drives $family]} continue
    set best $master
    set best_slack $slack
    foreach drive [dict get $drives $family] {
      replace_cell $cell ${drive}_ASAP7_75t_L
      set trial [hlu_output_slack $port]
      if {$trial > $best_slack + 0.1} {
        set best ${drive}_ASAP7_75t_L
        set best_slack $trial
      }
    }
    replace_cell $cell $best
    if {$best ne $master} {
      incr resized
      set slack $best_slack
    }
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
utl::report "outputs: $short response paths under $output_margin ps, $resized cells resized"
