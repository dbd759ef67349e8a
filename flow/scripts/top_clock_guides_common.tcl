# the clock nets' global-route guides, kept across a full route of the other nets
# A full route moves the clock nets that the band and the trunk were balanced on: on make-signoff-2's layout the
# repair's full route took the band's registers from the first balance's target of 810.6 ps out to 793.1 to
# 1106.2 ps at SS, and the second balance then padded the band to 971.9 ps. The guides of every clock net are
# read before such a route and put back after it, so that the clock keeps the routes it was balanced on.

proc hlu_save_clock_guides {} {
  set block [ord::get_db_block]
  set ::hlu_clock_guides [dict create]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    # a clock net without guides (none routed yet) keeps whatever route the full route gives it
    if {[llength $guides] == 0} {
      incr unrouted
      continue
    }
    dict set ::hlu_clock_guides [$net getName] $guides
  }
  utl::report "clock guides: [dict size $::hlu_clock_guides] clock nets kept, $unrouted without guides left to the route"
}

# whether every instance pin of a net lies in one of the kept guide boxes; a pin that legalisation moved out of
# its guides would leave the detailed router a guide that does not reach it
proc hlu_guides_reach_pins {net guides} {
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set reached 0
    foreach entry $guides {
      lassign $entry layer via x0 y0 x1 y1
      if {$x0 <= [$pin xMax] && $x1 >= [$pin xMin] && $y0 <= [$pin yMax] && $y1 >= [$pin yMin]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

# the kept guides put back on every clock net whose pins they still reach; the others keep the new route
proc hlu_restore_clock_guides {} {
  set block [ord::get_db_block]
  set restored 0
  set nets 0
  set moved {}
  dict for {name guides} $::hlu_clock_guides {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 986 "clock net $name, whose guides were kept, is gone"
    }
    if {![hlu_guides_reach_pins $net $guides]} {
      lappend moved $name
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry $guides {
      lassign $entry layer via x0 y0 x1 y1 congested jumper term
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer $via $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
      incr restored
    }
    incr nets
  }
  utl::report "clock guides: $restored guide boxes restored on $nets clock nets; [llength $moved] nets whose pins\
 moved out of their guides keep the new route[expr {[llength $moved] ? ": [join [lrange $moved 0 9] { }]" : ""}]"
}
