# =============================================================================
# trunk_check.tcl
# Core clock trunk routed at double width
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
# Result
# -----------------------------------------------------------------------------

if {$misses > 0} {
    puts "TRUNK CHECK FAIL: $misses misses on [llength $trunk_nets] trunk nets"
    exit 1
}
puts "TRUNK CHECK PASS: [llength $trunk_nets] trunk nets, $stubs pin-access stubs over their pins, $patched inside patches"
