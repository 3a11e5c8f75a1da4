# =============================================================================
# trunk_stubs.tcl
# Pin-access stubs of the clock trunk widened to the trunk's double width
# =============================================================================

# The detailed router enters a pin at the layer's default width, so each
# trunk net leaves its wide wire through a stub of 0.20 um, about 1 to
# 3 um long, up to the buffer's input pin or the clock pad's output. The
# trunk's rule asks for twice the default width on every segment. Each
# stub that does not lie wholly over its pin is drawn again along its
# centre line as a path of the trunk's rule, in the net's routed wire, so
# that extraction, the GDS and LVS see it as the net's own metal. The
# router's own rule check then runs round every stub, and the stage stops
# on any violation next to a widened stub.

proc trunk_stub_patches {block} {
    set patches {}
    foreach net [$block getNets] {
        if {![string match clock_trunk_net_* [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "trunk net [$net getName] has no routed wire"
        }
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set item  [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set layer [$shape getTechLayer]
                set width [expr {min([$shape getDX], [$shape getDY])}]
                if {$width >= 2 * [$layer getWidth] || [stub_over_pin $net $shape]} {
                    continue
                }
                # The centre line of the stub, whose shape extends half its
                # width past each end point
                set half [expr {$width / 2}]
                if {[$shape getDX] < [$shape getDY]} {
                    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    set line [list $x [expr {[$shape yMin] + $half}] $x [expr {[$shape yMax] - $half}]]
                } else {
                    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    set line [list [expr {[$shape xMin] + $half}] $y [expr {[$shape xMax] - $half}] $y]
                }
                lappend patches [list $net $layer $line]
            }
        }
    }
    return $patches
}

proc stub_over_pin {net shape} {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# The router's rule check over a box, in database units: one entry a
# violation, its type and its box. The router reads the database at its
# first check and keeps it, so every stub is widened before the first.
proc rule_markers {box file} {
    drt::check_drc -box $box -output_file $file
    if {![file readable $file]} {
        error "check_drc wrote no report $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set markers {}
    set type ""
    foreach line [split $text \n] {
        if {[regexp {^violation type: (.*)$} $line - found]} {
            set type $found
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x1 y1 x2 y2]} {
            if {$type eq ""} {
                error "a box without a violation type in $file"
            }
            lappend markers [list $type $x1 $y1 $x2 $y2]
            set type ""
        }
    }
    if {[llength $markers] != [regexp -all -line {^violation type} $text]} {
        error "cannot read every violation in $file"
    }
    return $markers
}

# Shapes of other nets on the stubs' layers within reach of any stub, as
# lists of layer name and box in database units: routed wires and vias of
# every signal and clock net, and special wires
proc stub_neighbours {block patches reach} {
    set areas {}
    foreach patch $patches {
        lassign $patch net layer line
        lassign $line x1 y1 x2 y2
        lappend areas [list [$layer getName] [$net getName] \
                           [expr {min($x1, $x2) - $reach}] [expr {min($y1, $y2) - $reach}] \
                           [expr {max($x1, $x2) + $reach}] [expr {max($y1, $y2) + $reach}]]
    }
    set found {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    # A via's outline on both of its metal layers, which
                    # errs on the side of the wider enclosure
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        error "a via of [$net getName] that is not a technology via"
                    }
                    set candidates {}
                    foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
                        lappend candidates [list [$via_layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                } else {
                    set candidates [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
                foreach candidate $candidates {
                    lassign $candidate layer sx1 sy1 sx2 sy2
                    foreach area $areas {
                        lassign $area area_layer owner ax1 ay1 ax2 ay2
                        if {$layer eq $area_layer && $owner ne [$net getName]
                            && $sx2 >= $ax1 && $sx1 <= $ax2 && $sy2 >= $ay1 && $sy1 <= $ay2} {
                            lappend found [list $layer [$net getName] $sx1 $sy1 $sx2 $sy2]
                        }
                    }
                }
                set candidates {}
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq "NULL"} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                foreach area $areas {
                    lassign $area area_layer owner ax1 ay1 ax2 ay2
                    if {$layer eq $area_layer && [$box xMax] >= $ax1 && [$box xMin] <= $ax2
                        && [$box yMax] >= $ay1 && [$box yMin] <= $ay2} {
                        lappend found [list $layer [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# The smallest gap between a box and the neighbours on its layer, or a
# large number where none is near
proc stub_clearance {layer box neighbours} {
    lassign $box x1 y1 x2 y2
    set clearance 1e9
    foreach neighbour $neighbours {
        lassign $neighbour neighbour_layer name nx1 ny1 nx2 ny2
        if {$neighbour_layer ne $layer} {
            continue
        }
        set dx [expr {max($nx1 - $x2, $x1 - $nx2, 0)}]
        set dy [expr {max($ny1 - $y2, $y1 - $ny2, 0)}]
        set clearance [expr {min($clearance, hypot($dx, $dy))}]
    }
    return $clearance
}

proc widen_trunk_stubs {block rule_name report} {
    set dbu  [$block getDbUnitsPerMicron]
    set rule [$block findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
        error "no non-default rule $rule_name"
    }
    set patches [trunk_stub_patches $block]

    # The wider stub keeps one edge of the old one where the centred path
    # would come closer to another net than the layer's spacing. On run H4
    # the centred path of clock_trunk_net_4 came 0.135 um from a via of
    # net5537 on Metal2, which the router's check in this stage did not
    # report and the sign-off's did.
    set neighbours [stub_neighbours $block $patches [expr {2 * $dbu}]]
    set shifted {}
    set clearances {}
    foreach patch $patches {
        lassign $patch net layer line
        lassign $line x1 y1 x2 y2
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            error "rule $rule_name has no width on [$layer getName]"
        }
        set half    [expr {[$layer_rule getWidth] / 2}]
        set shift   [expr {([$layer_rule getWidth] - [$layer getWidth]) / 2}]
        set spacing [$layer getSpacing]
        set double  [expr {2 * $spacing}]
        # Candidates in order of preference: centred, then moved to either
        # side, each first at full length and then with one or both ends
        # pulled back so that the wide end stops where the old one did. The
        # first that keeps the trunk's double spacing is taken, and failing
        # that the one farthest from other nets, if it keeps single spacing.
        set upright [expr {$x1 == $x2}]
        set low_x  [expr {min($x1, $x2)}]
        set low_y  [expr {min($y1, $y2)}]
        set high_x [expr {max($x1, $x2)}]
        set high_y [expr {max($y1, $y2)}]
        set best {}
        set widest {}
        foreach trim [list {0 0} [list $shift 0] [list 0 $shift] [list $shift $shift]] {
            lassign $trim trim_low trim_high
            foreach offset [list 0 [expr {-$shift}] $shift] {
                if {$upright} {
                    set line [list [expr {$low_x + $offset}] [expr {$low_y + $trim_low}] \
                                   [expr {$high_x + $offset}] [expr {$high_y - $trim_high}]]
                } else {
                    set line [list [expr {$low_x + $trim_low}] [expr {$low_y + $offset}] \
                                   [expr {$high_x - $trim_high}] [expr {$high_y + $offset}]]
                }
                lassign $line lx1 ly1 lx2 ly2
                if {$lx2 < $lx1 || $ly2 < $ly1} {
                    continue
                }
                set box [list [expr {$lx1 - $half}] [expr {$ly1 - $half}] [expr {$lx2 + $half}] [expr {$ly2 + $half}]]
                set clearance [stub_clearance [$layer getName] $box $neighbours]
                if {$clearance >= $double} {
                    set best [list $line $offset $trim $clearance]
                    break
                }
                if {$clearance >= $spacing && ($widest eq {} || $clearance > [lindex $widest 3])} {
                    set widest [list $line $offset $trim $clearance]
                }
            }
            if {$best ne {}} {
                break
            }
        }
        if {$best eq {} && $widest ne {}} {
            set best $widest
            puts [format "Trunk stub miss: %s %s at (%.3f %.3f) keeps %.3f um from the nearest other net, below the double spacing of %.3f um" \
                      [$net getName] [$layer getName] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                      [expr {[lindex $widest 3] / double($dbu)}] [expr {$double / double($dbu)}]]
        }
        if {$best eq {}} {
            error [format "the widened stub of %s on %s at (%.3f %.3f) comes within %.3f um of another net however it is placed" \
                       [$net getName] [$layer getName] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                       [expr {$spacing / double($dbu)}]]
        }
        lassign $best line offset trim clearance
        if {$offset != 0 || $trim ne {0 0}} {
            puts [format "Trunk stub: %s %s at (%.3f %.3f) widened %.3f um to one side, ends pulled back %.3f and %.3f um, %.3f um from the nearest other net" \
                      [$net getName] [$layer getName] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                      [expr {$offset / double($dbu)}] [expr {[lindex $trim 0] / double($dbu)}] \
                      [expr {[lindex $trim 1] / double($dbu)}] [expr {$clearance / double($dbu)}]]
        }
        lappend shifted [list $net $layer $line]
        lappend clearances $clearance
    }
    set patches $shifted

    set boxes {}
    foreach patch $patches clearance $clearances {
        lassign $patch net layer line
        lassign $line x1 y1 x2 y2
        set layer_rule [$rule getLayerRule $layer]
        # The same centre line again, as a path of the trunk's rule
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $layer ROUTED $layer_rule
        $encoder addPoint $x1 $y1
        $encoder addPoint $x2 $y2
        $encoder end
        set half [expr {[$layer_rule getWidth] / 2}]
        lappend boxes [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
        if {$clearance > 2 * $dbu} {
            set nearest "no other net within 2 um"
        } else {
            set nearest [format "%.3f um from the nearest other net" [expr {$clearance / double($dbu)}]]
        }
        puts [format "Trunk stub: %s %s from (%.3f %.3f) to (%.3f %.3f) now %.3f um wide, %s" \
                  [$net getName] [$layer getName] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                  [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] \
                  [expr {[$layer_rule getWidth] / double($dbu)}] $nearest]
    }

    # Each widened stub and 2 um round it. A violation that the wider stub
    # causes lies between it and another shape, so its marker comes within
    # the widest spacing of the layer (0.6 um on Metal2 to Metal5) of the
    # stub; markers further away were there before and are only listed.
    set margin  [expr {2 * $dbu}]
    set reach   0.6
    set added   0
    set index   0
    foreach patch $patches box $boxes {
        lassign $box x1 y1 x2 y2
        set near [list [expr {$x1 / double($dbu) - $reach}] [expr {$y1 / double($dbu) - $reach}] \
                       [expr {$x2 / double($dbu) + $reach}] [expr {$y2 / double($dbu) + $reach}]]
        foreach marker [rule_markers [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                                           [expr {$x2 + $margin}] [expr {$y2 + $margin}]] $report.$index] {
            lassign $marker type mx1 my1 mx2 my2
            lassign $near nx1 ny1 nx2 ny2
            if {$mx2 >= $nx1 && $mx1 <= $nx2 && $my2 >= $ny1 && $my1 <= $ny2} {
                puts "Trunk stub: [[lindex $patch 0] getName] stub $index breaks $type at ($mx1 $my1) - ($mx2 $my2)"
                incr added
            } else {
                puts "Trunk stub: $type at ($mx1 $my1) - ($mx2 $my2), over $reach um from stub $index, left as it was"
            }
        }
        incr index
    }
    if {$added > 0} {
        error "the widened trunk stubs break $added rules"
    }
    return [llength $patches]
}
