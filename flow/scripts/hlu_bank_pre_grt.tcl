# sram input hold margin
# at the SRAM inputs extraction read up to 16 ps less hold than the global-route estimate, and sign-off up to 5 ps
# less again, because the register tree that launches their paths came out 8 ps faster once routed while the SRAMs'
# short taps moved 3; their clock pins carry 20 ps of hold uncertainty beyond the clock's 8 for this stage's repair
# a pin's uncertainty replaces the clock's, so its setup value is given again
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "name == clk"]
set_clock_uncertainty -setup 30 $sram_clocks
set_clock_uncertainty -hold 28 $sram_clocks
utl::report "hold: [llength $sram_clocks] SRAM clock pins carry 28 ps of hold uncertainty for the repair"
