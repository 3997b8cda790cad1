# Global routes of the ECO that run far round the die. On final-engine-17
# the ECO's incremental global route gave 21 nets of the band's centre and
# the channel below it guides of 620 to 706 um, round a tile column by the
# die's edge, where their pins lay within 5 to 67 um of each other (the
# longest of the other nets' guides stood at 5.4 times its half perimeter
# plus 20 um, a net of 54 pins); routed along them, two register port nets
# driven by hold cells read 134 and 163 fF, and setup came out at
# -2,596 ps. Each net whose guides are longer than SPGEMM_ECO_DETOUR_RATIO
# times (half perimeter of its pins + 20 um) gets guides on every routing
# layer over its pins' box, widened by 2 um, in place of its global route,
# so that the detailed router lays it inside that box.
proc eco_microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  return $length
}

proc eco_pin_box {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] == 0} {
    return {}
  }
  set box [lindex $boxes 0]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# routing layers from the one below the bottom routing layer (where the
# cells' pins are reached) to the top routing layer
proc eco_routing_layers {} {
  set tech [ord::get_db_tech]
  set layers {}
  set below ""
  set on 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
      set on 1
      if {$below ne ""} {
        lappend layers $below
      }
    }
    if {$on} {
      lappend layers $layer
    }
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
    set below $layer
  }
  return $layers
}

# Replaces a net's guides by guides over its pins' box, widened by 2 um, on
# every routing layer, as the global router writes them: a guide from the pin
# layer up, and on each routing layer a planar guide and one up to the next.
proc eco_guide_over_pins {net} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set margin [ord::microns_to_dbu 2.0]
  set layers [eco_routing_layers]
  if {[llength $layers] < 2} {
    error "ECO: no layers below and between $::env(MIN_ROUTING_LAYER) and $::env(MAX_ROUTING_LAYER)."
  }
  lassign [eco_pin_box $net] x0 y0 x1 y1
  set x0 [expr {max([$die xMin], $x0 - $margin)}]
  set y0 [expr {max([$die yMin], $y0 - $margin)}]
  set x1 [expr {min([$die xMax], $x1 + $margin)}]
  set y1 [expr {min([$die yMax], $y1 + $margin)}]
  $net clearGuides
  set count [llength $layers]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers $i]
    if {$i > 0} {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    if {$i + 1 < $count} {
      odb::dbGuide_create $net $layer [lindex $layers [expr {$i + 1}]] [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
  }
}

# Returns the number of nets whose guides were replaced.
proc eco_mend_detours {label} {
  set ratio $::env(SPGEMM_ECO_DETOUR_RATIO)
  set block [ord::get_db_block]
  set allowance [ord::microns_to_dbu 20.0]
  set mended 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set length [eco_guide_length $net]
    if {$length == 0} continue
    set box [eco_pin_box $net]
    if {$box eq ""} continue
    lassign $box x0 y0 x1 y1
    set half_perimeter [expr {$x1 - $x0 + $y1 - $y0}]
    if {$length <= $ratio * ($half_perimeter + $allowance)} continue
    eco_guide_over_pins $net
    utl::info FLW 975 [format "ECO %s: %s's guides ran %.1f um for pins %.1f um apart; guided over its pins' box." \
      $label [$net getName] [eco_microns $length] [eco_microns $half_perimeter]]
    incr mended
  }
  utl::info FLW 976 "ECO $label: guides of $mended nets replaced."
  return $mended
}

# Takes the clock tree's non-default rules (double width and spacing) off the
# routed clock nets, whose wires stay as they are. Read from the database
# in a later session, the rules made the router count the wires of the
# gated clocks' root nets beside the rails and their gate cells as spacing
# markers that it could not clear: final-engine-18's hold stage stood at
# 563 markers until its last pass, final-engine-19's detour stage at 737 to
# 775, final-engine-20's hold stage at 538 after a 13-minute first pass,
# while sign-off's DRC, which checks the kit's own spacing, found none.
proc eco_release_rules {label} {
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr released
    }
  }
  utl::info FLW 999 "$label: non-default rules taken off $released routed nets."
}

# Removes the nets' wires, guides them over their pins' box and routes them
# again. Where the router stops on a pin without an access point (DRT-1231,
# on a net that was not touched, as the routed engine's ECO rounds have
# shown), that net's wires are removed too and the router runs again.
proc eco_route_again {nets label} {
  set block [ord::get_db_block]
  foreach net $nets {
    if {$net eq "NULL"} continue
    eco_unroute $net
  }
  eco_release_rules $label
  set arguments [route_stage_arguments]
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set round 0} {1} {incr round} {
    if {![catch {detailed_route {*}$arguments} message]} break
    if {$round >= 10 || ![string match "*DRT-1231*" $message]} {
      error "$label: detailed routing failed: $message"
    }
    # the pin that the router named last
    set file [open $log]
    set text [read $file]
    close $file
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      error "$label: DRT-1231 without a pin in $log."
    }
    set pin [lindex $pins end]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$label: no net at $pin."
    }
    utl::info FLW 988 "$label: $pin has no access point; [[$iterm getNet] getName] is routed again."
    eco_unroute [$iterm getNet]
  }
  if {![design_is_routed]} {
    error "$label: the design has unrouted nets."
  }
}

proc eco_unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  eco_guide_over_pins $net
}
