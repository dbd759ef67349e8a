# sram input hold margin released
# the routed stages, their reports and the views see the clock's own uncertainty again
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"]
unset_clock_uncertainty -setup -hold $sram_clocks
utl::report "hold: [llength $sram_clocks] SRAM clock pins back on the clock's uncertainty"
