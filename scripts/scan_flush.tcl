#!/usr/bin/env tclsh
# usage: tclsh scripts/scan_flush.tcl TOP WORK NETLIST... (a netlist may also be given as a placed .odb)

lassign $argv top work
set sources [lrange $argv 2 end]
if {$top eq "" || $work eq "" || [llength $sources] == 0} {
  puts stderr "usage: scan_flush.tcl TOP WORK NETLIST..."
  exit 2
}
set work [file normalize $work]
file mkdir $work
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
set longest_chain 1600
set cycles [expr {2 * $longest_chain + 32}]
set ::env(TMPDIR) /tmp

proc run {args} {
  if {[catch {exec {*}$args 2>@1} output]} {
    puts $output
    puts "FAIL scan flush: [lindex $args 0] stopped"
    exit 1
  }
  return $output
}

# netlists, written from databases where one is given
set netlists {}
foreach source $sources {
  if {![file exists $source]} {
    puts "FAIL scan flush: $source does not exist"
    exit 1
  }
  if {[file extension $source] eq ".odb"} {
    set netlist [file join $work netlist[llength $netlists].v]
    set script [open [file join $work write_netlist.tcl] w]
    puts $script "read_db [file normalize $source]"
    puts $script "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist"
    close $script
    run openroad -no_init -threads 1 -exit [file join $work write_netlist.tcl]
    lappend netlists $netlist
  } else {
    lappend netlists [file normalize $source]
  }
}

# cell models from Liberty; the platform's flops are primitives, which race behind a gated clock at zero delay
set libraries {}
foreach flavor {LVT SLVT RVT} {
  lappend libraries {*}[glob $platform/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${flavor}_TT_nldm_*.lib*]
}
set cells [file join $work cells.v]
run yosys -q -p "read_liberty -ignore_miss_func [join $libraries { }]; write_verilog -noattr $cells.body"
set out [open $cells w]
puts $out "`timescale 1ns/1ps"
puts -nonewline $out [read [set in [open $cells.body]]]
close $in
file delete $cells.body

# clock gates, which Liberty leaves without a function, and the SRAM, whose contents play no part in shift
puts $out "`timescale 1ns/1ps"
foreach flavor {L SL R} {
  foreach size {1 2 3} {
    puts $out "module ICGx${size}_ASAP7_75t_$flavor (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @* if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule"
  }
}
puts $out "module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output \[127:0\] rd_out;
  input \[7:0\] addr_in;
  input we_in, clk, ce_in;
  input \[127:0\] wd_in;
  assign rd_out = 128'bx;
endmodule"
close $out

# ports of the top module
set text ""
foreach netlist $netlists {
  set file [open $netlist]
  append text [read $file]
  close $file
}
set start [string first "module $top (" $text]
if {$start < 0} {
  puts "FAIL scan flush: no module $top in [join $netlists { }]"
  exit 1
}
set body [string range $text $start [string first endmodule $text $start]]
set ports {}
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $body] {
  lappend ports [list $direction $range $name]
}
set chains 0
foreach port $ports {
  lassign $port direction range name
  if {$name eq "scan_in"} {
    set chains [expr {$range eq "" ? 1 : [lindex [split [string trim $range {[]}] :] 0] + 1}]
  }
}
if {$chains == 0} {
  puts "FAIL scan flush: $top has no scan_in port"
  exit 1
}

# shift mode: scan_en and scan_mode high, resets released, every other input low; scan_out is sampled
# just ahead of the rising edge, so that a chain without flops shows a length of 0
set bench [open [file join $work scan_flush_tb.v] w]
puts $bench "`timescale 1ns/1ps
module scan_flush_tb;"
set connections {}
foreach port $ports {
  lassign $port direction range name
  if {$direction eq "output"} {
    puts $bench "  wire $range $name;"
  } elseif {$name in {scan_en scan_mode rst_n presetn}} {
    puts $bench "  reg $range $name = 1'b0;"
  } else {
    puts $bench "  reg $range $name = '0;"
  }
  lappend connections ".$name\($name\)"
}
puts $bench "  $top dut ([join $connections {, }]);
  reg \[[expr {$chains - 1}]:0\] pattern \[0:[expr {$cycles - 1}]\];
  integer cycle;
  integer log;"
foreach port $ports {
  lassign $port direction range name
  if {$name in {clk pclk}} {
    puts $bench "  always #5 $name = ~$name;"
  }
}
puts $bench "  initial begin
    \$readmemb(\"[file join $work pattern.mem]\", pattern);
    log = \$fopen(\"[file join $work scan_out.txt]\", \"w\");
    #1;"
foreach port $ports {
  lassign $port direction range name
  if {$name in {scan_en scan_mode rst_n presetn}} {
    puts $bench "    $name = 1'b1;"
  }
}
puts $bench "    for (cycle = 0; cycle < $cycles; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = pattern\[cycle\];
      #4;
      \$fdisplay(log, \"%b\", scan_out);
    end
    \$fclose(log);
    \$finish;
  end
endmodule"
close $bench

# random pattern, the same on every run
expr {srand(20261225)}
set patterns [open [file join $work pattern.mem] w]
for {set cycle 0} {$cycle < $cycles} {incr cycle} {
  set line ""
  for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    set bit [expr {int(rand() * 2)}]
    append line $bit
    append input($chain) $bit
  }
  puts $patterns $line
}
close $patterns

set simulation [file join $work scan_flush.vvp]
run iverilog -g2012 -s scan_flush_tb -o $simulation $cells {*}$netlists [file join $work scan_flush_tb.v]
set started [clock seconds]
run vvp -n $simulation
set seconds [expr {[clock seconds] - $started}]

# each chain must return the pattern after some number of flops, inverted or not
set log [open [file join $work scan_out.txt]]
while {[gets $log line] >= 0} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    append output($chain) [string index $line [expr {$chains - 1 - $chain}]]
  }
}
close $log
if {![info exists output(0)] || [string length $output(0)] != $cycles} {
  puts "FAIL scan flush: the simulation did not record all $cycles cycles"
  exit 1
}

set failed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set inverse [string map {0 1 1 0} $input($chain)]
  set found ""
  for {set length 1} {$length <= $longest_chain && $found eq ""} {incr length} {
    set sent [expr {$cycles - $length - 1}]
    set returned [string range $output($chain) $length end]
    if {$returned eq [string range $input($chain) 0 $sent]} {
      set found [list $length true]
    } elseif {$returned eq [string range $inverse 0 $sent]} {
      set found [list $length inverted]
    }
  }
  if {$found eq ""} {
    puts "FAIL chain $chain: the pattern does not return within $longest_chain flops (last bits out [string range $output($chain) end-15 end])"
    incr failed
  } else {
    puts "pass chain $chain: [lindex $found 0] flops, [lindex $found 1]"
  }
}
puts "scan flush $top: $chains chains, $failed failed, $cycles shift cycles in $seconds s"
exit [expr {$failed > 0}]
