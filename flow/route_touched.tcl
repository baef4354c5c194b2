# DETAILED ROUTE OF THE CHANGED NETS
# The router reads a kept wire back under its net's non-default rule, the
# tapered vias and patches at the pins too, so every clock pin of the tree
# showed M1 and M2 spacing markers that the first route never had. The rule
# is taken off the nets that keep their wires for this route, and put back
# after it.
#
# The router can stop on a pin that it finds no access point for (DRT-1231),
# on a net that kept its wires beside the new cells (a scan enable pin in run
# slice-24). A second route in the same session then kept the first one's
# 445 markers whatever was routed again. So that net loses its wires, the
# database is written as 5_3_route_again, and flow/route_again.tcl routes it
# in a new session.
proc route_touched {} {
  global block reports
  set held_rules {}
  set unrouted {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net getWire] eq "NULL"} {
      lappend unrouted $net
    } elseif {$rule ne "NULL"} {
      lappend held_rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "[expr {[llength $held_rules] / 2}] nets keep their wires without their non-default rule for this route"
  set route_log ""
  set stopped [catch {tee -variable route_log [list detailed_route -output_drc $reports/route_repair_drc.rpt \
    -droute_end_iter 64 -verbose 1]} message]
  foreach {net rule} $held_rules {
    $net setNonDefaultRule $rule
  }
  if {$stopped} {
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> name pin]} {
      fail "detailed_route: $message"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      fail "detailed_route: $message, and no net at $name/$pin"
    }
    # The stopped route may have left wires on the nets it was routing.
    set net [[$inst findITerm $pin] getNet]
    foreach routed [concat $unrouted [list $net]] {
      if {[$routed getWire] ne "NULL"} {
        odb::dbWire_destroy [$routed getWire]
      }
    }
    set listing [open $reports/route_repair_nets.rpt a]
    puts $listing "[$net getName]: no access point at $name/$pin"
    close $listing
    global stream
    if {[info exists stream]} {
      close $stream
    }
    save_stage 5_3_route_again
    puts "ROUTE AGAIN: $name/$pin has no access point, [$net getName] is routed again"
    exit 3
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    fail "$violations routing violations remain after the repair, see $reports/route_repair_drc.rpt"
  }
  if {![design_is_routed]} {
    fail "some nets are not routed after the repair"
  }
}
