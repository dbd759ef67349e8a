# writes a placed database's netlist and its parasitics estimated from placement, so that flat timing can run
# before the levels are routed; its figures are estimates and never stand for sign-off
# usage: openroad -no_init -threads 2 -exit scripts/placed_parasitics.tcl, with ODB, NETLIST and SPEF in the
# environment

foreach name {ODB NETLIST SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL placed parasitics: $name is not set"
    exit 1
  }
}
if {![file readable $::env(ODB)]} {
  puts "FAIL placed parasitics: cannot read $::env(ODB)"
  exit 1
}
set_thread_count 2

# kit libraries, so that pins get their loads
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(ODB)
source $platform/setRC.tcl

file mkdir [file dirname $::env(NETLIST)] [file dirname $::env(SPEF)]
write_verilog $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)

foreach file [list $::env(NETLIST) $::env(SPEF)] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "FAIL placed parasitics: $file was not written"
    exit 1
  }
}
puts "placed parasitics: wrote $::env(NETLIST) and $::env(SPEF)"
