# =============================================================================
# fences.tcl
# Placement fence for detection
# =============================================================================

# Detection is fenced into channel D between the grid banks, clear of the
# keep-out on each pin face. The placer works on a fence's bounding box
# and the legalizer takes every site inside a fence as valid, so a fence is
# one box of whole rows that holds no macro, no keep-out and no row cut.
# Any placement blockage, wherever it stands, is also counted against the
# free area of every fence, which is why the pin-face keep-outs are kept by
# the fence's edges rather than by blockages.
proc macro_box {block role} {
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*.${role}.*" [$inst getName]]} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        }
    }
    error "no macro for $role"
}

proc fence_boxes {block} {
    global macro_halo
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x0   [expr {[$core xMin] / double($dbu)}]
    set y0   [expr {[$core yMin] / double($dbu)}]
    set x1   [expr {[$core xMax] / double($dbu)}]
    set row  3.78

    lassign [macro_box $block grid_bank0] - - - grid_low_top
    lassign [macro_box $block grid_bank2] - grid_high_bottom
    set bottom [expr {$y0 + ceil(($grid_low_top + $macro_halo - $y0) / $row) * $row}]
    set top    [expr {$y0 + floor(($grid_high_bottom - $macro_halo - $y0) / $row) * $row}]
    return [dict create detect [list [list $x0 $bottom $x1 $top]]]
}

# Registers carry their unit in their name. Synthesis leaves most gates
# unnamed, so each unnamed gate takes the unit of most of its named
# neighbours, repeated until nothing changes.
proc unit_of_cells {block} {
    set unit [dict create]
    foreach inst [$block getInsts] {
        set parts [split [$inst getName] .]
        if {[lindex $parts 0] eq "core" && [llength $parts] >= 3 && ![$inst isBlock]} {
            dict set unit $inst [lindex $parts 1]
        }
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set found {}
        foreach inst [$block getInsts] {
            if {[dict exists $unit $inst] || [$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $unit $neighbour]} {
                        dict incr votes [dict get $unit $neighbour]
                    }
                }
            }
            set best ""
            set best_votes 0
            dict for {name count} $votes {
                if {$count > $best_votes} {
                    set best $name
                    set best_votes $count
                }
            }
            if {$best ne ""} {
                lappend found $inst $best
            }
        }
        if {[llength $found] == 0} {
            break
        }
        dict for {inst name} $found {
            dict set unit $inst $name
        }
    }
    return $unit
}

proc create_fences {block} {
    set dbu   [$block getDbUnitsPerMicron]
    set boxes [fence_boxes $block]
    set groups [dict create]
    dict for {name list} $boxes {
        set region [odb::dbRegion_create $block ${name}_fence]
        foreach box $list {
            lassign $box bx0 by0 bx1 by1
            odb::dbBox_create $region [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
                                      [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
        }
        dict set groups $name [odb::dbGroup_create $region ${name}_cells]
    }

    set counts [dict create]
    dict for {inst name} [unit_of_cells $block] {
        if {![dict exists $groups $name] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        [dict get $groups $name] addInst $inst
        dict incr counts $name
    }
    dict for {name count} $counts {
        puts [format "Fence %-8s %6d cells in %s" $name $count \
            [join [lmap box [dict get $boxes $name] {format {(%.0f %.0f %.0f %.0f)} {*}$box}] " "]]
    }
}

# Buffers that repair, timing-driven placement and the clock tree add
# belong to no group, and the legalizer would move one that stands inside a
# fence out of it, or fail where no free site lies within its reach. Each
# joins the fence that it stands in. One that stands over a macro or a
# keep-out joins the fence of most of its neighbours. With no fenced
# neighbour it is moved across to the column in the stages up to routing,
# and only to the nearest edge of what it stands on in an ECO round, where
# the column can lie far from its pins.
proc join_fences {block {stage placement}} {
    set regions [$block getRegions]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            lappend obstacles [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend obstacles [$blockage getBBox]
    }

    set joined 0
    set voted  0
    set moved  0
    set beside 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER NONE UNPLACED}} {
            continue
        }
        lassign [$inst getLocation] x y
        set home NULL
        foreach region $regions {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set home [lindex [$region getGroups] 0]
                }
            }
        }
        if {$home ne "NULL"} {
            $home addInst $inst
            incr joined
            continue
        }

        set blocked 0
        foreach box $obstacles {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            continue
        }
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL"} {
                    dict incr votes $group
                }
            }
        }
        if {[dict size $votes] > 0} {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            $best addInst $inst
            incr voted
            continue
        }

        # An unfenced cell over a macro can be out of the legalizer's reach
        # of any free row, so it moves across to the column at its height
        if {$stage eq "eco"} {
            set x [edge_beside [$block getCoreArea] $box $x]
            $inst setLocation $x $y
            incr beside
            continue
        }
        set core [$block getCoreArea]
        set x [expr {([$core xMin] + [$core xMax]) / 2}]
        $inst setLocation $x $y
        foreach region $regions {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    [lindex [$region getGroups] 0] addInst $inst
                }
            }
        }
        incr moved
    }
    puts "Fences joined: $joined cells by position, $voted over macros or keep-outs by their neighbours, $moved moved to the column, $beside moved beside a macro or keep-out"
}

# The x just outside the nearer west or east edge of a box that lies inside
# the core, so that the legalizer finds rows beside it
proc edge_beside {core box x} {
    set margin 2000
    set west [expr {[$box xMin] - $margin}]
    set east [expr {[$box xMax] + $margin}]
    if {$west < [$core xMin]} {
        return $east
    }
    if {$east > [$core xMax] || $x - [$box xMin] < [$box xMax] - $x} {
        return $west
    }
    return $east
}

# Legalization that keeps the database for inspection when it fails
proc legalize_in_fences {} {
    join_fences [ord::get_db_block]
    if {[catch {detailed_placement} message]} {
        write_db $::env(OUT_DIR)/failed_legalization.odb
        error "detailed placement failed, database in failed_legalization.odb: $message"
    }
}
