# =============================================================================
# spares.tcl
# Spare cell clusters for metal-only fixes
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Distances in um
set spare_pitch_along   260.0
set spare_pitch_across  225.0
set spare_reach         150.0
set spare_control_reach 100.0
set spare_sample_step    20.0
set spare_tie_fanout     8

set spare_control_units {sequencer registers spi capture}

# Name, master and count of the cells of one cluster
set spare_mix {
    inv     sg13g2_inv_1     2
    nand2   sg13g2_nand2_1   1
    nor2    sg13g2_nor2_1    1
    a21oi   sg13g2_a21oi_1   1
    o21ai   sg13g2_o21ai_1   1
    mux2    sg13g2_mux2_1    1
    buf     sg13g2_buf_4     1
    sdfrbpq sg13g2_sdfrbpq_1 1
    tielo   sg13g2_tielo     3
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set spare_width 0
foreach {name master count} $spare_mix {
    set spare_width [expr {$spare_width + $count * [[$db findMaster $master] getWidth]}]
}

# -----------------------------------------------------------------------------
# Free row intervals
# -----------------------------------------------------------------------------

# Clusters keep off the macros and off the keep-out band on each pin face,
# which the routes into the SRAM pins cross
set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] eq "MX"} {
        lappend obstacles [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]
    } else {
        lappend obstacles [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]
    }
}

set fence_group NULL
set fence_boxes {}
foreach region [$block getRegions] {
    if {[$region getName] eq "detect_fence"} {
        set fence_group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {$fence_group eq "NULL"} {
    error "no detect_fence region"
}

proc subtract_span {pieces low high} {
    set result {}
    foreach piece $pieces {
        lassign $piece a b
        if {$high <= $a || $low >= $b} {
            lappend result $piece
            continue
        }
        if {$low > $a} {
            lappend result [list $a $low]
        }
        if {$high < $b} {
            lappend result [list $high $b]
        }
    }
    return $result
}

# A cluster lies wholly inside the fence or wholly outside it, so each row
# is cut at the fence's edges, and a row that only partly overlaps the fence
# in height loses the fence's width
set intervals {}
foreach row [$block getRows] {
    set box    [$row getBBox]
    set bottom [$box yMin]
    set top    [$box yMax]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy0 < $top && $oy1 > $bottom} {
            set pieces [subtract_span $pieces $ox0 $ox1]
        }
    }

    set labelled {}
    foreach piece $pieces {
        set outside [list $piece]
        set inside  {}
        foreach fence $fence_boxes {
            lassign $fence fx0 fy0 fx1 fy1
            if {$fy0 >= $top || $fy1 <= $bottom} {
                continue
            }
            set outside [subtract_span $outside $fx0 $fx1]
            if {$fy0 <= $bottom && $fy1 >= $top} {
                lassign $piece a b
                if {max($a, $fx0) < min($b, $fx1)} {
                    lappend inside [list [expr {max($a, $fx0)}] [expr {min($b, $fx1)}]]
                }
            }
        }
        foreach span $outside {
            lappend labelled [list {*}$span 0]
        }
        foreach span $inside {
            lappend labelled [list {*}$span 1]
        }
    }

    # Start positions on the site grid that keep the whole cluster inside
    lassign [$row getOrigin] origin_x
    set site [$row getSpacing]
    foreach span $labelled {
        lassign $span low high in_fence
        set first [expr {$origin_x + int(ceil(($low - $origin_x) / double($site))) * $site}]
        set last  [expr {$origin_x + int(floor(($high - $spare_width - $origin_x) / double($site))) * $site}]
        if {$first <= $last} {
            lappend intervals [list $bottom $first $last $in_fence [$row getOrient] $origin_x $site \
                [expr {($bottom + $top) / 2.0 / $dbu}]]
        }
    }
}
set intervals [lsort -integer -index 1 $intervals]
set intervals [lsort -integer -index 0 $intervals]
puts "Spare rows: [llength $intervals] free intervals for a cluster of [format %.2f [expr {$spare_width / double($dbu)}]] um"

# Cluster nearest to a point in um, as {distance interval start x y}
proc nearest_cluster_place {x y} {
    global intervals spare_width dbu
    set best {}
    set best_distance inf
    set index 0
    foreach interval $intervals {
        lassign $interval bottom first last in_fence orient origin_x site center_y
        set start [expr {round(($x * $dbu - $spare_width / 2.0 - $origin_x) / $site) * $site + $origin_x}]
        set start [expr {min(max($start, $first), $last)}]
        set center_x [expr {($start + $spare_width / 2.0) / $dbu}]
        set distance [expr {hypot($center_x - $x, $center_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $distance $index $start $center_x $center_y]
        }
        incr index
    }
    if {$best eq ""} {
        error "no row interval holds a spare cluster"
    }
    return $best
}

# -----------------------------------------------------------------------------
# Cluster points
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Each cluster is {reason interval start x y}
set clusters {}

proc add_cluster {reason x y} {
    global clusters
    lassign [nearest_cluster_place $x $y] distance interval start center_x center_y
    lappend clusters [list $reason $interval $start $center_x $center_y]
    return [list $center_x $center_y]
}

proc cluster_distance {x y} {
    global clusters
    set best inf
    foreach cluster $clusters {
        lassign $cluster reason interval start center_x center_y
        set best [expr {min($best, hypot($center_x - $x, $center_y - $y))}]
    }
    return $best
}

# Staggered grid centred on the core. Alternate lines are offset by half a
# step and take one more point, clamped to the core, so that the row ends
# are reached.
set lines   [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch_across))}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch_along))}]
set grid_y0 [expr {($core_y0 + $core_y1 - ($lines - 1) * $spare_pitch_across) / 2.0}]
set grid_x0 [expr {($core_x0 + $core_x1 - ($columns - 1) * $spare_pitch_along) / 2.0}]
for {set line 0} {$line < $lines} {incr line} {
    set y [expr {$grid_y0 + $line * $spare_pitch_across}]
    set shift [expr {$line % 2}]
    for {set column 0} {$column < $columns + $shift} {incr column} {
        set x [expr {$grid_x0 + ($column - 0.5 * $shift) * $spare_pitch_along}]
        set x [expr {min(max($x, $core_x0), $core_x1)}]
        add_cluster grid $x $y
    }
}
set grid_count [llength $clusters]

# Every point must end within reach of a cluster. The first point left out
# gets a cluster at the centre of the points near it that are also left
# out, or at itself when that centre lands out of its reach.
proc cover_points {points reach reason} {
    global clusters
    set pending {}
    foreach point $points {
        if {[cluster_distance {*}$point] > $reach} {
            lappend pending $point
        }
    }
    set unreached {}
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] x y
        set sum_x 0.0
        set sum_y 0.0
        set near 0
        foreach point $pending {
            lassign $point px py
            if {hypot($px - $x, $py - $y) <= $reach} {
                set sum_x [expr {$sum_x + $px}]
                set sum_y [expr {$sum_y + $py}]
                incr near
            }
        }
        set placed [add_cluster $reason [expr {$sum_x / $near}] [expr {$sum_y / $near}]]
        if {hypot([lindex $placed 0] - $x, [lindex $placed 1] - $y) > $reach} {
            set clusters [lrange $clusters 0 end-1]
            set placed [add_cluster $reason $x $y]
        }
        lassign $placed cx cy
        set remaining {}
        foreach point [lrange $pending 1 end] {
            lassign $point px py
            if {hypot($px - $cx, $py - $cy) > $reach} {
                lappend remaining $point
            }
        }
        if {hypot($cx - $x, $cy - $y) > $reach} {
            lappend unreached [list $x $y]
        }
        set pending $remaining
    }
    return $unreached
}

# Row sites sampled along every row, ends included
set samples {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x0  [expr {[$box xMin] / double($dbu)}]
    set x1  [expr {[$box xMax] / double($dbu)}]
    for {set x $x0} {$x < $x1} {set x [expr {$x + $spare_sample_step}]} {
        lappend samples [list $x $y]
    }
    lappend samples [list $x1 $y]
}
set samples [lsort -real -index 0 $samples]
set samples [lsort -real -index 1 $samples]
set unreached [cover_points $samples $spare_reach reach]
if {[llength $unreached] > 0} {
    error "spare clusters cannot reach row sites [lrange $unreached 0 9]"
}
set reach_count [expr {[llength $clusters] - $grid_count}]

# Control units get a cluster within the shorter reach of each placed cell.
# Tie cells are left out, since the SRAM ties carry the capture unit's name
# but stand over the macros until legalization moves them to the column.
set control_cells {}
foreach inst [$block getInsts] {
    set parts [split [$inst getName] .]
    if {[lindex $parts 0] eq "core" && [lindex $parts 1] in $spare_control_units && ![$inst isBlock] &&
        ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend control_cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$inst getName]]
    }
}
if {[llength $control_cells] == 0} {
    error "no cells of the control units $spare_control_units"
}
set control_cells [lsort -index 2 $control_cells]
set control_cells [lsort -real -index 0 $control_cells]
set control_cells [lsort -real -index 1 $control_cells]
set unreached [cover_points [lmap cell $control_cells {lrange $cell 0 1}] $spare_control_reach control]
if {[llength $unreached] > 0} {
    error "spare clusters cannot reach control cells at [lrange $unreached 0 9]"
}
set control_count [expr {[llength $clusters] - $grid_count - $reach_count}]

# Numbered from south to north, then west to east
set clusters [lsort -real -index 3 $clusters]
set clusters [lsort -real -index 4 $clusters]

# -----------------------------------------------------------------------------
# Cells and ties
# -----------------------------------------------------------------------------

# The flop's clock, data, scan and reset pins are tied low with the rest,
# so it is held in reset and is no clock sink
set touch_cells {}
set touch_nets  {}
set fenced 0
set number 0
foreach cluster $clusters {
    lassign $cluster reason interval x
    lassign [lindex $intervals $interval] y - - in_fence orient
    set prefix [format spare_%03d $number]

    set ties   {}
    set inputs {}
    foreach {name master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master ${prefix}_${name}_$n]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            if {$in_fence} {
                $fence_group addInst $inst
            }
            if {$name ne "sdfrbpq"} {
                lappend touch_cells [$inst getName]
            }
            if {$name eq "tielo"} {
                lappend ties $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} {
                    lappend inputs $iterm
                }
            }
        }
    }

    set per_tie [expr {int(ceil([llength $inputs] / double([llength $ties])))}]
    if {$per_tie > $spare_tie_fanout} {
        error "$prefix needs $per_tie inputs on each tie cell"
    }
    set n 0
    foreach tie $ties {
        set net [odb::dbNet_create $block ${prefix}_tie_$n]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$n * $per_tie}] [expr {($n + 1) * $per_tie - 1}]] {
            $iterm connect $net
        }
        lappend touch_nets [$net getName]
        incr n
    }
    incr fenced $in_fence
    incr number
}

global_connect
set_dont_touch [get_cells $touch_cells]
set_dont_touch [get_nets $touch_nets]

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set worst 0.0
foreach sample $samples {
    set worst [expr {max($worst, [cluster_distance {*}$sample])}]
}

set area 0.0
set total 0
puts [format "Spare clusters: %d (%d on the grid, %d for reach, %d near control units, %d in detect_fence)" \
    [llength $clusters] $grid_count $reach_count $control_count $fenced]
foreach {name master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    set cells  [expr {$count * [llength $clusters]}]
    set area   [expr {$area + $cells * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr total $cells
    puts [format "Spare cells: %-18s %5d" $master_name $cells]
}
puts [format "Spare total: %d cells, %.0f um2" $total $area]
puts [format "Spare reach: worst sampled row site %.1f um from a cluster (%d sites)" $worst [llength $samples]]
