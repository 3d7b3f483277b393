# Slew repair beside the kept scan-input buffers (sourced by
# global_route_pre.tcl and eco_edits.tcl)
#
# detail_place_pre.tcl marks the buffers that drive the south clusters' scan
# inputs dont-touch, so that setup repair cannot take them out. The
# resizer's slew repair then cannot buffer the wire into such a buffer
# either: where that wire needs a buffer it stops with RSZ-3006 ("Failed to
# insert buffer before loads"), as it did at global route in signoff_pass9 on
# the 141 um wire from place10186 to the kept buffer place10185 ahead of
# u_cluster2/scan_in[2]. So repair_design runs with every dont-touch buffer
# free, ties the supplies of what it added or resized while nothing is
# dont-touch (global_connect leaves a dont-touch cell alone), and marks the
# same buffers again. Setup and hold repair still see them dont-touch.

if {[info commands ::tile_kept::plain_repair_design] eq ""} {
  namespace eval ::tile_kept {}
  rename ::repair_design ::tile_kept::plain_repair_design
  proc ::repair_design {args} {
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend kept [$inst getName]
      }
    }
    set failed [catch {uplevel 1 [list ::tile_kept::plain_repair_design {*}$args]} result options]
    if {!$failed} {
      global_connect
    }
    set block [ord::get_db_block]
    foreach name $kept {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 990 "kept buffer $name was removed during repair_design"
      }
      $inst setDoNotTouch 1
    }
    utl::info FLW 989 "repair_design ran with [llength $kept] kept buffers free, marked dont-touch again"
    return -options $options $result
  }
}
