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

proc widen_trunk_stubs {block rule_name report} {
    set dbu  [$block getDbUnitsPerMicron]
    set rule [$block findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
        error "no non-default rule $rule_name"
    }
    set patches [trunk_stub_patches $block]

    set boxes {}
    foreach patch $patches {
        lassign $patch net layer line
        lassign $line x1 y1 x2 y2
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            error "rule $rule_name has no width on [$layer getName]"
        }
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
        puts [format "Trunk stub: %s %s from (%.3f %.3f) to (%.3f %.3f) now %.3f um wide" [$net getName] \
                  [$layer getName] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                  [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] \
                  [expr {[$layer_rule getWidth] / double($dbu)}]]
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
