# Procedures shared by the ECO sessions (eco.tcl, eco_shift.tcl and
# eco_route.tcl)

# A master's footprint: its size and every pin shape by layer. Two masters
# with the same footprint can replace each other in place, with the wires to
# their pins kept as routed (the kit's R, L and SL flavours of a cell differ
# only in the threshold marker layer, which no router reads).
proc eco_footprint {name} {
  global eco_footprints
  if {[info exists eco_footprints($name)]} {
    return $eco_footprints($name)
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    lappend shape [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shape [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set eco_footprints($name) $shape
  return $shape
}

proc eco_same_footprint {a b} {
  return [expr {$a eq $b || [eco_footprint $a] eq [eco_footprint $b]}]
}

proc eco_net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
