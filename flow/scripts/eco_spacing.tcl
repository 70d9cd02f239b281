# ECO spacing to the kept wide clock wires
#
# The trunk and fishbone run three times the minimum width on M6 and M7 (rule
# host_trunk), and the layers' spacing table asks 72 nm beside a wire that
# wide, against 32 nm beside a minimum one. When an ECO pass keeps the clock
# tree's wires (ECO_KEEP_CLOCK_WIRES=1), the incremental router does not hold
# a new wire to that spacing (review row R38). The spacing table of both
# layers has one parallel run length, 0, so any facing overlap counts.
#
# We read the wide segments of every net with a non-default rule from its
# wires, and beside each one, on its layer, mark a band that starts at the
# table's spacing from the wire's edge and is 24 nm thick. It covers the
# second track from the wide wire, where a wire stands 64 nm from it, and
# keeps the table's spacing to the wide wire and the minimum spacing to a
# wire on the third track. The ECO's wires lie on tracks, so a shape that
# reaches into a band is nearer the wide wire than the table allows. Every
# signal net with such a shape loses its wires and is routed again by the
# project's ECO route, with the bands it reached and every band within 10 um
# of its pins' box obstructed where an obstruction breaks no rule with the
# shapes around it. The obstructions are taken out after the route, and every
# band is read again on the routed wires; a net found there starts another
# round, three at most. When no net is found nothing is written; else the
# stage writes 6_1_fill.odb and the flag file eco_spacing.routed with the
# names of the nets routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set band_layers {M6 M7}
set band_thickness 24
# Bands within this distance of the pins' box of a net routed again are
# obstructed too, in um
set reach_um 10.0
file delete -force $::env(RESULTS_DIR)/eco_spacing.routed

# Rectangles of a net's wire on the band layers: {layer xmin ymin xmax ymax
# width}. A net with a non-default rule is routed with it, so a segment takes
# the width of the net's rule on its layer, or the layer's own; its ends
# extend by the point's extension, or half the width. A via gives its boxes
# on the band layers.
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $rects
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set prev {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION \
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      set prev {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y ext
      } else {
        lassign [$decoder getPoint] x y
        set ext ""
      }
      if {$layer eq "NULL"} {
        error "eco spacing: point of [$net getName] without a layer"
      }
      set width [$layer getWidth]
      if {[$net getNonDefaultRule] ne "NULL"} {
        set layer_rule [[$net getNonDefaultRule] getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set width [$layer_rule getWidth]
        }
      }
      if {$ext eq ""} {
        set ext [expr {$width / 2}]
      }
      if {[llength $prev] && [$layer getName] in $::band_layers} {
        lassign $prev px py pext
        set half [expr {$width / 2}]
        if {$px == $x} {
          lappend rects [list [$layer getName] [expr {$x - $half}] [expr {min($py, $y) - ($py < $y ? $pext : $ext)}] \
            [expr {$x + $half}] [expr {max($py, $y) + ($py < $y ? $ext : $pext)}] $width]
        } elseif {$py == $y} {
          lappend rects [list [$layer getName] [expr {min($px, $x) - ($px < $x ? $pext : $ext)}] [expr {$y - $half}] \
            [expr {max($px, $x) + ($px < $x ? $ext : $pext)}] [expr {$y + $half}] $width]
        } else {
          error "eco spacing: diagonal segment in [$net getName]"
        }
      }
      set prev [list $x $y $ext]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      if {![llength $prev]} {
        error "eco spacing: via of [$net getName] without a point"
      }
      lassign $prev x y
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getName] in $::band_layers} {
          lappend rects [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [$box_layer getWidth]]
        }
      }
      set top [$via getTopLayer]
      set layer [expr {$layer eq $top ? [$via getBottomLayer] : $top}]
      set prev [list $x $y [expr {[$layer getWidth] / 2}]]
    }
  }
  return $rects
}

proc overlaps {a b} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  return [expr {$la eq $lb && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Bands beside the wide segments of the nets with a rule
proc wide_bands {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set bands {}
  set wide 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set own [wire_rects $net]
    foreach rect $own {
      lassign $rect layer_name x0 y0 x1 y1 width
      set layer [$tech findLayer $layer_name]
      if {$width <= [$layer getWidth] || $width != min($x1 - $x0, $y1 - $y0)} {
        continue
      }
      incr wide
      set spacing [$layer getSpacing $width]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set sides [list [list $layer_name $x0 [expr {$y1 + $spacing}] $x1 [expr {$y1 + $spacing + $::band_thickness}]] \
          [list $layer_name $x0 [expr {$y0 - $spacing - $::band_thickness}] $x1 [expr {$y0 - $spacing}]]]
      } else {
        set sides [list [list $layer_name [expr {$x1 + $spacing}] $y0 [expr {$x1 + $spacing + $::band_thickness}] $y1] \
          [list $layer_name [expr {$x0 - $spacing - $::band_thickness}] $y0 [expr {$x0 - $spacing}] $y1]]
      }
      foreach band $sides {
        set clear 1
        foreach shape $own {
          if {[overlaps $band $shape]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend bands [concat $band [list [$net getName]]]
        }
      }
    }
  }
  puts "eco spacing: $wide wide segments on [join $::band_layers {, }], [llength $bands] bands beside them"
  return $bands
}

# Nets with a shape in a band: a dict from net name to the bands it reaches
proc nets_in_bands {bands} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    foreach rect [wire_rects $net] {
      foreach band $bands {
        if {[overlaps $rect $band] && (![dict exists $found [$net getName]] || $band ni [dict get $found [$net getName]])} {
          dict lappend found [$net getName] $band
        }
      }
    }
  }
  dict for {name hit} $found {
    foreach band $hit {
      lassign $band layer x0 y0 x1 y1 wide_net
      puts [format "eco spacing: %s reaches on %s nearer than the table allows to %s, band (%.3f %.3f) (%.3f %.3f) um" \
        $name $layer $wide_net [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    }
  }
  return $found
}

# The parts of the bands that an obstruction can take without coming nearer
# to another shape than the rules allow. A shape wider than the layer's
# minimum (a wide wire or a supply strap) keeps the spacing that the table
# asks beside it; a minimum-width shape keeps the layer's spacing, and ahead
# of each end the end-of-line keep-out (50 nm ahead, 48 nm to each side).
# Each band loses the stretch along its length where such a grown shape
# reaches it. The nets in skip are routed again and are not counted.
proc band_pieces {bands skip} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set keepout_ahead 50
  set keepout_side 48
  set cuts [dict create]
  foreach band $bands {
    dict set cuts $band {}
  }
  set shapes {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            continue
          }
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $::band_layers} {
            lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
              [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]]
          }
        }
      }
      continue
    }
    if {[$net getName] in $skip} {
      continue
    }
    lappend shapes {*}[wire_rects $net]
  }
  foreach shape $shapes {
    lassign $shape layer_name x0 y0 x1 y1 width
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grown {}
    if {$width > [$layer getWidth]} {
      set g [expr {[$layer getSpacing $width] - 1}]
      lappend grown [list $layer_name [expr {$x0 - $g}] [expr {$y0 - $g}] [expr {$x1 + $g}] [expr {$y1 + $g}]]
    } else {
      set g [expr {[$layer getSpacing] - 1}]
      lappend grown [list $layer_name [expr {$x0 - $g}] [expr {$y0 - $g}] [expr {$x1 + $g}] [expr {$y1 + $g}]]
      if {$horizontal} {
        lappend grown [list $layer_name [expr {$x0 - $keepout_ahead}] [expr {$y0 - $keepout_side}] $x0 [expr {$y1 + $keepout_side}]]
        lappend grown [list $layer_name $x1 [expr {$y0 - $keepout_side}] [expr {$x1 + $keepout_ahead}] [expr {$y1 + $keepout_side}]]
      } else {
        lappend grown [list $layer_name [expr {$x0 - $keepout_side}] [expr {$y0 - $keepout_ahead}] [expr {$x1 + $keepout_side}] $y0]
        lappend grown [list $layer_name [expr {$x0 - $keepout_side}] $y1 [expr {$x1 + $keepout_side}] [expr {$y1 + $keepout_ahead}]]
      }
    }
    foreach band $bands {
      foreach box $grown {
        if {[overlaps $box $band]} {
          lassign $box l bx0 by0 bx1 by1
          dict lappend cuts $band [expr {$horizontal ? [list $bx0 $bx1] : [list $by0 $by1]}]
        }
      }
    }
  }
  set pieces {}
  foreach band $bands {
    lassign $band layer_name x0 y0 x1 y1
    set horizontal [expr {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
    set free [list [expr {$horizontal ? [list $x0 $x1] : [list $y0 $y1]}]]
    foreach cut [dict get $cuts $band] {
      lassign $cut c0 c1
      set next {}
      foreach interval $free {
        lassign $interval a b
        if {$c1 <= $a || $c0 >= $b} {
          lappend next $interval
          continue
        }
        if {$c0 > $a} {
          lappend next [list $a $c0]
        }
        if {$c1 < $b} {
          lappend next [list $c1 $b]
        }
      }
      set free $next
    }
    foreach interval $free {
      lassign $interval a b
      if {$b - $a < 2 * $::band_thickness} {
        continue
      }
      lappend pieces [expr {$horizontal ? [list $layer_name $a $y0 $b $y1] : [list $layer_name $x0 $a $x1 $b]}]
    }
  }
  return $pieces
}

set bands [wide_bands]
if {![llength $bands]} {
  error "eco spacing: no wide segment found on [join $band_layers {, }]"
}
set found [nets_in_bands $bands]
if {![dict size $found]} {
  puts "eco spacing: no net in a band, database unchanged"
  exit 0
}
set results $::env(RESULTS_DIR)

# Rounds: the nets in a band lose their wires and are routed again, with
# every band that a round found, and every band near their pins, obstructed
# where the rules let it be. A net
# routed into another band is found in the next round.
set hit_bands {}
set rerouted {}
set spacing_round 0
while {[dict size $found]} {
  if {$spacing_round == 3} {
    error "eco spacing: [dict size $found] nets still in a band after $spacing_round rounds: [join [dict keys $found] {, }]"
  }
  incr spacing_round
  dict for {name hit} $found {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
      error "eco spacing: clock net $name in a band; the ECO keeps the clock tree's wires"
    }
    foreach band $hit {
      if {$band ni $hit_bands} {
        lappend hit_bands $band
      }
    }
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
    # Every band near the net's pins as well, since the router lays the net
    # anew and would take the second track beside another wide wire as
    # readily
    set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
    set iterm_boxes [lmap iterm [[$block findNet $name] getITerms] {$iterm getBBox}]
    set nx0 [expr {[tcl::mathfunc::min {*}[lmap box $iterm_boxes {$box xMin}]] - $reach}]
    set ny0 [expr {[tcl::mathfunc::min {*}[lmap box $iterm_boxes {$box yMin}]] - $reach}]
    set nx1 [expr {[tcl::mathfunc::max {*}[lmap box $iterm_boxes {$box xMax}]] + $reach}]
    set ny1 [expr {[tcl::mathfunc::max {*}[lmap box $iterm_boxes {$box yMax}]] + $reach}]
    foreach band $bands {
      lassign $band layer x0 y0 x1 y1
      if {$x0 < $nx1 && $nx0 < $x1 && $y0 < $ny1 && $ny0 < $y1 && $band ni $hit_bands} {
        lappend hit_bands $band
      }
    }
  }
  set obstructions {}
  foreach piece [band_pieces $hit_bands [dict keys $found]] {
    lassign $piece layer x0 y0 x1 y1
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
    $obstruction setEffectiveWidth $band_thickness
    lappend obstructions $obstruction
    puts [format "eco spacing: round %d obstructs %s (%.3f %.3f) (%.3f %.3f) um" $spacing_round $layer \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  }
  foreach name [dict keys $found] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  puts "eco spacing: round $spacing_round, [llength $obstructions] obstructions, [dict size $found] nets lose their wires"

  # eco_route.tcl shares this scope: its variables (round, report, names
  # and others) are not used here after it.
  # The project's ECO route (flow/scripts/eco_route.tcl), in a folder of
  # the round: it routes the nets without wires, with the kept nets that end
  # on a routing window's edge over a pin, and cleans up the router's
  # violations. Its list of cells and pins before the edits is the present
  # one, since this stage changes no cell or connection.
  remove_fillers
  set ::env(RESULTS_DIR) $results/eco_spacing_$spacing_round
  file mkdir $::env(RESULTS_DIR)
  set channel [open $::env(RESULTS_DIR)/eco_before.tcl w]
  puts $channel "# Written by flow/scripts/eco_spacing.tcl: cells and net pins before its route"
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [eco_net_pins $net]
    }
  }
  puts $channel [list set ::eco_before $before]
  puts $channel [list set ::eco_pins_before $pins_before]
  close $channel
  source $::env(PROJECT_DIR)/flow/scripts/eco_route.tcl
  file delete -force $::env(RESULTS_DIR)
  set ::env(RESULTS_DIR) $results
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach name [dict keys $found] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "eco spacing: $name has no wires after round $spacing_round"
    }
  }
  set found [nets_in_bands $bands]
}
puts "eco spacing: no net in a band after $spacing_round rounds; nets routed again: [join $rerouted {, }]"

# The ECO route placed the fill and joined the supplies
write_db $::env(RESULTS_DIR)/6_1_fill.odb
set channel [open $::env(RESULTS_DIR)/eco_spacing.routed w]
puts $channel [join $rerouted \n]
close $channel
