# Each feed net runs from its register between a pair's two partitions to the same pin on both, so it crosses
# the channel between them. The placement repair splits the far branch where it leaves the driver's side,
# which puts about a thousand repeaters a pair at the channel's mouth: make-signoff-2's global route overflowed
# there (256 after 30 iterations). Each such repeater goes to the middle of its own span instead, so that
# they spread along the strip like the pins that they drive.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue

  set driver NULL
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match gen_feed* [[$driver getInst] getName]]} continue

  set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue

  set driver_box [[$driver getInst] getBBox]
  set pin_box [[lindex $loads 0] getBBox]
  set x [expr {(([$driver_box xMin] + [$driver_box xMax]) / 2 + ([$pin_box xMin] + [$pin_box xMax]) / 2) / 2}]
  $inst setLocation $x [[$inst getBBox] yMin]
  incr moved
}
utl::report "feed repeaters moved to the middle of their span: $moved"
