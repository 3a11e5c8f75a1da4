# =============================================================================
# trunk_check.tcl
# Core clock trunk routed at double width and spacing
# =============================================================================

set rule_name clock_trunk
set layers    {Metal1 Metal2 Metal3 Metal4 Metal5}
set misses    0

proc miss {message} {
    global misses
    puts "MISS  $message"
    incr misses
}

if {![file readable $::env(DATABASE)]} {
    puts "TRUNK CHECK FAIL: cannot read $::env(DATABASE)"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Required widths
# -----------------------------------------------------------------------------

set required [dict create]
foreach layer $layers {
    dict set required $layer [expr {2 * [[$tech findLayer $layer] getWidth]}]
}

# -----------------------------------------------------------------------------
# Trunk nets
# -----------------------------------------------------------------------------

set trunk_names [lsort -dictionary [lmap net [$block getNets] {
    if {![string match clock_trunk_* [$net getName]]} {
        continue
    }
    $net getName
}]]
set trunk_nets [lmap name $trunk_names {$block findNet $name}]
if {[llength $trunk_nets] == 0} {
    puts "TRUNK CHECK FAIL: no net named clock_trunk_*"
    exit 1
}

# -----------------------------------------------------------------------------
# Rule and wire widths
# -----------------------------------------------------------------------------

# The router reaches a buffer's Metal1 pin through a stub of minimum width
# that lies over the pin. Such a stub is reported but not counted as a
# miss, while a narrow segment anywhere else is.
proc pin_under {net shape} {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}
set stubs 0

# The finish stage widens every other stub by a patch of the double width
# on the stub's layer, which is part of the net's wire (trunk_stubs.tcl).
# A narrow segment that lies wholly inside such a shape of its own net is
# reported and not counted.
proc wide_cover {shapes shape required} {
    set layer [[$shape getTechLayer] getName]
    foreach entry $shapes {
        lassign $entry other_layer x1 y1 x2 y2
        if {$other_layer eq $layer && min($x2 - $x1, $y2 - $y1) >= [dict get $required $layer] &&
            [$shape xMin] >= $x1 && [$shape xMax] <= $x2 && [$shape yMin] >= $y1 && [$shape yMax] <= $y2} {
            return 1
        }
    }
    return 0
}
set patched 0

# Each wire segment is read back as a shape, so the widths are those of the
# routed geometry, not of the rule
foreach net $trunk_nets {
    set name   [$net getName]
    set before $misses
    set rule   [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        miss "$name has no non-default rule"
    } elseif {[$rule getName] ne $rule_name} {
        miss "$name has rule [$rule getName]"
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} {
        miss "$name has no routed wire"
        continue
    }

    set paths    [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set item     [odb::dbWirePathShape]
    set shapes   {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set segments 0
    set narrowest ""
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $layers} {
                continue
            }
            incr segments
            set width [expr {min([$shape getDX], [$shape getDY])}]
            if {$narrowest eq "" || $width < $narrowest} {
                set narrowest $width
            }
            if {$width < [dict get $required $layer]} {
                set where [format "%s %s segment %.3f um wide at (%.2f %.2f)" $name $layer \
                    [expr {$width / double($dbu)}] [expr {[$shape xMin] / double($dbu)}] \
                    [expr {[$shape yMin] / double($dbu)}]]
                set pin [pin_under $net $shape]
                if {$pin ne ""} {
                    puts "pin   $where, the access stub over $pin"
                    incr stubs
                } elseif {[wide_cover $shapes $shape $required]} {
                    puts "wide  $where, inside a patch of the double width"
                    incr patched
                } else {
                    miss "$where, below [format %.3f [expr {[dict get $required $layer] / double($dbu)}]] um"
                }
            }
        }
    }
    if {$segments == 0} {
        miss "$name has no wire on Metal1 to Metal5"
        continue
    }
    puts [format "%-4s  %-16s rule %-12s %4d segments, narrowest %.3f um" \
        [expr {$misses > $before ? "MISS" : "ok"}] $name \
        [expr {$rule eq "NULL" ? "none" : [$rule getName]}] $segments [expr {$narrowest / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Spacing to other nets
# -----------------------------------------------------------------------------

# Every trunk shape on Metal2 to Metal5, wire segments and via metal alike,
# against every routed wire, via and special wire of other nets on the same
# layer. Metal1 is left out, since a trunk shape there lies over its own
# cell pin, among the cell's own shapes.
set spaced_layers {Metal2 Metal3 Metal4 Metal5}
set spacing [dict create]
foreach layer $spaced_layers {
    dict set spacing $layer [expr {2 * [[$tech findLayer $layer] getSpacing]}]
}
set tile  [expr {5 * $dbu}]
set reach [tcl::mathfunc::max {*}[dict values $spacing]]

proc wire_shapes {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $found
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "a via of [$net getName] that is not a technology via"
                }
                # The via's metal on each of its layers, placed from the
                # lower left corner of its outline
                set boxes [$via getBoxes]
                set x [expr {[$shape xMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
                set y [expr {[$shape yMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
                foreach box $boxes {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} {
                        continue
                    }
                    lappend found [list [$layer getName] via [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                       [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                lappend found [list [[$shape getTechLayer] getName] wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $found
}

# Trunk shapes by 5 um tile
set trunk_shapes {}
set tiles [dict create]
foreach net $trunk_nets {
    foreach shape [wire_shapes $net] {
        lassign $shape layer kind x1 y1 x2 y2
        if {$layer ni $spaced_layers} {
            continue
        }
        set index [llength $trunk_shapes]
        lappend trunk_shapes [list [$net getName] {*}$shape]
        for {set tx [expr {($x1 - $reach) / $tile}]} {$tx <= ($x2 + $reach) / $tile} {incr tx} {
            for {set ty [expr {($y1 - $reach) / $tile}]} {$ty <= ($y2 + $reach) / $tile} {incr ty} {
                dict lappend tiles $layer,$tx,$ty $index
            }
        }
    }
}
if {[llength $trunk_shapes] == 0} {
    puts "TRUNK CHECK FAIL: no trunk shape on [join $spaced_layers {, }]"
    exit 1
}

# The nearest other net of each trunk shape
set nearest [lrepeat [llength $trunk_shapes] {}]
proc near_shape {owner layer x1 y1 x2 y2} {
    global tiles tile trunk_shapes nearest
    set seen {}
    for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
        for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
            if {![dict exists $tiles $layer,$tx,$ty]} {
                continue
            }
            foreach index [dict get $tiles $layer,$tx,$ty] {
                if {[dict exists $seen $index]} {
                    continue
                }
                dict set seen $index 1
                lassign [lindex $trunk_shapes $index] name - - tx1 ty1 tx2 ty2
                set dx [expr {max($tx1 - $x2, $x1 - $tx2, 0)}]
                set dy [expr {max($ty1 - $y2, $y1 - $ty2, 0)}]
                set gap [expr {hypot($dx, $dy)}]
                set best [lindex $nearest $index]
                if {$best eq {} || $gap < [lindex $best 0]} {
                    lset nearest $index [list $gap $owner $x1 $y1 $x2 $y2]
                }
            }
        }
    }
}

set others 0
foreach net [$block getNets] {
    if {[string match clock_trunk_net_* [$net getName]]} {
        continue
    }
    foreach shape [wire_shapes $net] {
        lassign $shape layer kind x1 y1 x2 y2
        if {$layer in $spaced_layers} {
            near_shape [$net getName] $layer $x1 $y1 $x2 $y2
            incr others
        }
    }
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $spaced_layers} {
                continue
            }
            near_shape [$net getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr others
        }
    }
}

set spaced 0
set closest ""
foreach shape $trunk_shapes best $nearest {
    lassign $shape name layer kind x1 y1 x2 y2
    if {$best eq {}} {
        incr spaced
        continue
    }
    lassign $best gap owner
    set required_gap [dict get $spacing $layer]
    if {$closest eq "" || $gap < [lindex $closest 0]} {
        set closest [list $gap $name $layer $owner]
    }
    if {$gap < $required_gap} {
        miss [format "%s %s %s at (%.3f %.3f)-(%.3f %.3f) stands %.3f um from %s, below %.3f um" \
            $name $layer $kind [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
            [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] [expr {$gap / double($dbu)}] \
            $owner [expr {$required_gap / double($dbu)}]]
    } else {
        incr spaced
    }
}
if {$closest eq ""} {
    set closest [list 0 none - none]
}
puts [format "spacing: %d trunk shapes on Metal2 to Metal5 against %d shapes of other nets, %d at double spacing or more, nearest other net %.3f um (%s from %s on %s)" \
    [llength $trunk_shapes] $others $spaced [expr {[lindex $closest 0] / double($dbu)}] \
    [lindex $closest 3] [lindex $closest 1] [lindex $closest 2]]

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

if {$misses > 0} {
    puts "TRUNK CHECK FAIL: $misses misses on [llength $trunk_nets] trunk nets"
    exit 1
}
puts "TRUNK CHECK PASS: [llength $trunk_nets] trunk nets at double width and spacing, $stubs pin-access stubs over their pins, $patched inside patches"
