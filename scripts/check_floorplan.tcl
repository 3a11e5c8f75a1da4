# =============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# =============================================================================

read_db $::env(DATABASE)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
source $settings

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set misses 0

proc verdict {name passed detail} {
    global misses
    puts [format "%-4s  %-26s %s" [expr {$passed ? "ok" : "MISS"}] $name $detail]
    if {!$passed} {
        incr misses
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set utilization_limit 53.0
set halo_target       40.0
set column_target     440.0
set fence_units       {detect}
set chain_target      4
set bottom_target     Metal2
set top_target        Metal5
set grid_step         5

# Spare clusters, distances in um. A cluster is full when it holds exactly
# these cells, and legalization may move it by the tolerance.
set spare_mix_target {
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
set spare_reach_target   150.0
set spare_control_target 100.0
set spare_tolerance       10.0
set spare_sample_step     20.0
set spare_fanout_limit     8
set spare_control_units  {sequencer registers spi capture}

set pad_sides {
    west  {smp_clk smp_valid smp_data[0] smp_data[1] smp_data[2] smp_data[3] smp_data[4]
           smp_data[5] smp_data[6] smp_data[7] smp_data[8] smp_data[9] smp_data[10]}
    south {smp_data[11] smp_data[12] smp_data[13] smp_data[14] smp_data[15] smp_data[16]
           smp_data[17] smp_data[18] smp_data[19] smp_data[20] smp_data[21] smp_data[22] smp_data[23]}
    east  {spi_sck spi_cs_n spi_mosi spi_miso irq done rst_n}
    north {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
           scan_out[0] scan_out[1] scan_out[2] scan_out[3] clk}
}

set band_order {
    {capture_buffer0    capture_buffer1    north}
    {spectrum_reference spectrum_composite south}
    {work_bank2         work_bank3         north}
    {work_bank0         work_bank1         south}
    {grid_bank0         grid_bank1         north}
    {grid_bank2         grid_bank3         south}
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

verdict "settings signal layers" \
    [expr {$signal_layer_bottom eq $bottom_target && $signal_layer_top eq $top_target}] \
    "$signal_layer_bottom to $signal_layer_top in $settings"

set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict "database signal layers" \
    [expr {$bottom eq $bottom_target && $top eq $top_target}] "$bottom to $top"

# Highest routing level that a wire's paths and vias reach
proc wire_top_level {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set top 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set level [[$decoder getLayer] getRoutingLevel]
        } else {
            continue
        }
        set top [expr {max($top, $level)}]
    }
    return $top
}

set wire_limit [[$tech findLayer $top_target] getRoutingLevel]
set high_wires 0
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    incr routed_nets
    if {[wire_top_level [$net getWire]] > $wire_limit} {
        incr high_wires
    }
}
verdict "signal wires above $top_target" [expr {$high_wires == 0}] "$high_wires of $routed_nets routed nets"

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set core      [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master isCore] || [$master isBlock]} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cells
    }
}
set utilization [expr {100.0 * $used / $core_area}]
verdict "utilization" [expr {$utilization <= $utilization_limit}] \
    [format "%.1f%% of %.0f um2 (%d cells and macros)" $utilization $core_area $cells]

# -----------------------------------------------------------------------------
# Pad sides
# -----------------------------------------------------------------------------

set die  [$block getDieArea]
set half [expr {[$die dx] / 2}]
foreach {side ports} $pad_sides {
    set wrong {}
    foreach port $ports {
        set pad ""
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
                set pad [$iterm getInst]
            }
        }
        if {$pad eq ""} {
            lappend wrong "$port:no-pad"
            continue
        }
        set box [$pad getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [dict create \
            west  $x \
            east  [expr {[$die xMax] - $x}] \
            south $y \
            north [expr {[$die yMax] - $y}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        if {$nearest ne $side} {
            lappend wrong "$port:$nearest"
        }
    }
    verdict "pads on $side edge" [expr {[llength $wrong] == 0}] "[llength $ports] signals $wrong"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc boxes_overlap {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] &&
                  [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}]
}

proc macro_for {block role} {
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [string match "*${role}*" [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}

set previous_top [$core yMin]
set band_number 0
foreach band $band_order {
    lassign $band west east face
    incr band_number
    set band_bottom ""
    foreach role [list $west $east] side {west east} {
        set inst [macro_for $block $role]
        if {$inst eq "NULL"} {
            verdict "macro $role" 0 "not found"
            continue
        }
        set box    [$inst getBBox]
        set orient [$inst getOrient]
        set wanted [expr {$face eq "north" ? "MX" : "R0"}]
        verdict "$role orientation" [expr {$orient eq $wanted}] "$orient, pins $face"

        set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                          [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
        set on_grid [expr {[$box xMin] % $grid_step == 0 && [$box yMin] % $grid_step == 0}]
        set fixed [expr {[$inst getPlacementStatus] eq "FIRM"}]
        set edge_gap [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
        set in_band [expr {[$box yMin] >= $previous_top && [um $edge_gap] < 0.48}]
        verdict "$role position" [expr {$inside && $on_grid && $fixed && $in_band}] \
            [format "band %d %s, (%.2f, %.2f), inside %d grid %d fixed %d" \
                $band_number $side [um [$box xMin]] [um [$box yMin]] $inside $on_grid $fixed]

        # No fence reaches into the band on the pin face, as deep as the
        # halo and as wide as the macro
        if {$face eq "north"} {
            set band [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round($halo_target * $dbu)}]]
        } else {
            set band [list [$box xMin] [expr {[$box yMin] - round($halo_target * $dbu)}] [$box xMax] [$box yMin]]
        }
        set reached {}
        foreach region [$block getRegions] {
            foreach boundary [$region getBoundaries] {
                if {[$boundary xMin] < [lindex $band 2] && [$boundary xMax] > [lindex $band 0] &&
                    [$boundary yMin] < [lindex $band 3] && [$boundary yMax] > [lindex $band 1]} {
                    lappend reached [$region getName]
                }
            }
        }
        verdict "$role keep-out" [expr {[llength $reached] == 0}] "$halo_target um on the $face face, fences inside: [llength $reached]"
        set band_bottom [expr {$band_bottom eq "" ? [$box yMax] : max($band_bottom, [$box yMax])}]
    }
    set west_inst [macro_for $block $west]
    set east_inst [macro_for $block $east]
    if {$west_inst ne "NULL" && $east_inst ne "NULL"} {
        set column [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
        verdict "band $band_number column" [expr {$column >= $column_target}] \
            [format "%.1f um between %s and %s" $column $west $east]
    }
    set previous_top $band_bottom
}

# Fences hold their units' cells inside their boxes
foreach unit $fence_units {
    set region ""
    foreach candidate [$block getRegions] {
        if {[$candidate getName] eq "${unit}_fence"} {
            set region $candidate
        }
    }
    if {$region eq ""} {
        verdict "$unit fence" 0 "no region"
        continue
    }
    set members 0
    set outside 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            set box [$inst getBBox]
            set inside 0
            foreach boundary [$region getBoundaries] {
                if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
                    [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                incr outside
            }
        }
    }
    verdict "$unit fence" [expr {$members > 0 && $outside == 0}] "$members cells, $outside outside"
}

set overlaps 0
set macros [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : [continue]}}]
foreach a $macros {
    foreach b $macros {
        if {$a ne $b && [boxes_overlap [$a getBBox] [$b getBBox]]} {
            incr overlaps
        }
    }
}
verdict "macro overlaps" [expr {$overlaps == 0}] "[llength $macros] macros"


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

verdict "settings chain count" [expr {$scan_chains == $chain_target}] "$scan_chains chains"

# Spare flops stand on no chain and are judged with the spares
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] findMTerm CLK] ne "NULL" &&
        [[$inst getMaster] findMTerm Q] ne "NULL"} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
            continue
        }
        lappend flops [$inst getName]
    }
}

# The next chain element on a net, looking through repair buffers and
# hold cells
proc next_element {net} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq_* $master])} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && [[$iterm getMTerm] getName] eq "A"} {
            set found [next_element [[[$iterm getInst] findITerm X] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

# The scan output pad at the end of a chain, looking through repair buffers
# and hold cells
proc output_pad {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "c2p"} {
            return $inst
        }
        if {([string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]) && [[$iterm getMTerm] getName] eq "A"} {
            set found [output_pad [[$inst findITerm X] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

set lengths {}
set on_chains {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net NULL
    foreach iterm [$port_net getITerms] {
        if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
            set net [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set element [next_element $net]
        if {$element eq "NULL"} {
            break
        }
        set inst [$element getInst]
        if {[[$element getMTerm] getName] eq "SCD"} {
            incr length
            set last [$inst getName]
            lappend on_chains $last
        }
        set net [[$inst findITerm Q] getNet]
        if {$length > [llength $flops]} {
            break
        }
    }

    set ends_on_pad 0
    if {$net ne "NULL"} {
        set pad [output_pad $net]
        if {$pad ne "NULL"} {
            set pad_ports [lmap bterm [[[$pad findITerm pad] getNet] getBTerms] {$bterm getName}]
            set ends_on_pad [expr {"scan_out\[$chain\]" in $pad_ports}]
        }
    }
    set clean_end [expr {![string match "*stage1*" $last]}]
    verdict "chain $chain" [expr {$ends_on_pad && $clean_end && $length > 0}] \
        "$length flops, ends on scan_out\[$chain\] $ends_on_pad, last $last"
    lappend lengths $length
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
verdict "chain balance" [expr {$longest - $shortest <= 1}] "$shortest to $longest flops"

set chained_spares [lsearch -all -inline $on_chains spare_*]
set chained [lsearch -all -inline -not $on_chains spare_*]
set missing [expr {[llength $flops] - [llength [lsort -unique $chained]]}]
verdict "flops on chains" [expr {$missing == 0 && [llength $chained] == [llength $flops]}] \
    "[llength $chained] of [llength $flops] flops, $spare_flops spare flops left out"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

set spare_masters [dict create]
set cluster_size 0
foreach {kind master count} $spare_mix_target {
    dict set spare_masters $kind $master
    incr cluster_size $count
}

# Cells by cluster number, from their names
set spares {}
set clusters [dict create]
set misnamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    lappend spares $inst
    if {![regexp {^spare_([0-9]{3})_([a-z0-9]+)_[0-9]+$} $name - number kind] ||
        ![dict exists $spare_masters $kind] || [dict get $spare_masters $kind] ne [[$inst getMaster] getName]} {
        incr misnamed
        continue
    }
    dict lappend clusters $number $inst
}

set full {}
set incomplete 0
foreach number [lsort [dict keys $clusters]] {
    set members [dict get $clusters $number]
    set kinds [lmap inst $members {lindex [split [$inst getName] _] 2}]
    set complete 1
    foreach {kind master count} $spare_mix_target {
        if {[llength [lsearch -all -exact $kinds $kind]] != $count} {
            set complete 0
        }
    }
    if {!$complete || [llength $members] != $cluster_size} {
        incr incomplete
        continue
    }
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach inst $members {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend full [list [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]]]
}
set cluster_count [dict size $clusters]
set last_number [lindex [lsort [dict keys $clusters]] end]
set numbered [expr {$cluster_count > 0 && $last_number eq [format %03d [expr {$cluster_count - 1}]]}]
verdict "spare clusters" [expr {$cluster_count > 0 && $incomplete == 0 && $numbered}] \
    [expr {$cluster_count > 0 ? "$cluster_count clusters numbered 000 to $last_number, $incomplete not full" : "no clusters"}]

set spare_area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
verdict "spare cells" [expr {[llength $spares] > 0 && $misnamed == 0 && [llength $spares] == $cluster_count * $cluster_size}] \
    [format "%d cells (%d a cluster), %.0f um2, %d misnamed" [llength $spares] $cluster_size $spare_area $misnamed]

# Every input is tied low by a tie cell of its own cluster, and every output
# is open apart from the ties' own
set inputs 0
set untied {}
set outputs 0
set driven {}
set worst_fanout 0
set tie_nets 0
foreach inst $spares {
    set kind [lindex [split [$inst getName] _] 2]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT"} {
            if {$kind eq "tielo"} {
                if {$net ne "NULL"} {
                    incr tie_nets
                    set worst_fanout [expr {max($worst_fanout, [llength [$net getITerms]] - 1 + [llength [$net getBTerms]])}]
                }
                continue
            }
            incr outputs
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                lappend driven [$inst getName]/[[$iterm getMTerm] getName]
            }
            continue
        }
        incr inputs
        set drivers {}
        if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            foreach other [$net getITerms] {
                if {[$other getIoType] eq "OUTPUT"} {
                    lappend drivers [[$other getInst] getName]
                }
            }
        }
        set cluster [lindex [split [$inst getName] _] 1]
        set tied [expr {[llength $drivers] == 1 && [string match "spare_${cluster}_tielo_*" [lindex $drivers 0]]}]
        if {!$tied} {
            lappend untied [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
verdict "spare inputs tied" [expr {$inputs > 0 && [llength $untied] == 0}] \
    "$inputs inputs, [llength $untied] not on a tielo of their cluster [lrange $untied 0 4]"
verdict "spare outputs open" [expr {$outputs > 0 && [llength $driven] == 0}] \
    "$outputs outputs, [llength $driven] connected [lrange $driven 0 4]"
verdict "spare tie fanout" [expr {$tie_nets > 0 && $worst_fanout <= $spare_fanout_limit}] \
    "$tie_nets tie nets, largest fanout $worst_fanout, limit $spare_fanout_limit"

set over_macros {}
foreach inst $spares {
    foreach macro $macros {
        if {[boxes_overlap [$inst getBBox] [$macro getBBox]]} {
            lappend over_macros [$inst getName]
        }
    }
}
verdict "spares over macros" [expr {[llength $spares] > 0 && [llength $over_macros] == 0}] \
    "[llength $spares] cells, [llength $over_macros] over a macro [lrange $over_macros 0 4]"

# A cluster stands wholly inside detection's fence, with all its cells in
# the fence's group, or wholly outside it
set fence_boxes {}
set fence_group NULL
foreach region [$block getRegions] {
    if {[$region getName] eq "detect_fence"} {
        set fence_boxes [$region getBoundaries]
        set fence_group [lindex [$region getGroups] 0]
    }
}
set fenced_clusters 0
set split_clusters {}
dict for {number members} $clusters {
    set states {}
    foreach inst $members {
        set box [$inst getBBox]
        set inside 0
        set touches 0
        foreach fence $fence_boxes {
            if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
                [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
                set inside 1
            }
            if {[boxes_overlap $box $fence]} {
                set touches 1
            }
        }
        set member [expr {$fence_group ne "NULL" && [$inst getGroup] eq $fence_group}]
        if {$member && $inside} {
            lappend states in
        } elseif {!$member && !$touches} {
            lappend states out
        } else {
            lappend states stray
        }
    }
    set states [lsort -unique $states]
    if {$states eq "in"} {
        incr fenced_clusters
    } elseif {$states ne "out"} {
        lappend split_clusters $number
    }
}
verdict "spares in fence" [expr {$fence_group ne "NULL" && $cluster_count > 0 && [llength $split_clusters] == 0}] \
    "$fenced_clusters clusters inside detect_fence, [llength $split_clusters] across its edge or out of its group $split_clusters"

# Row sites sampled along every row, ends included, against the centres of
# the full clusters
proc nearest_spare {x y} {
    global full
    set best inf
    foreach center $full {
        set best [expr {min($best, hypot([lindex $center 0] - $x, [lindex $center 1] - $y))}]
    }
    return $best
}

set worst_site 0.0
set worst_at {}
set sites 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y  [expr {[um [$box yMin]] + [um [$box dy]] / 2.0}]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set xs {}
    for {set x $x0} {$x < $x1} {set x [expr {$x + $spare_sample_step}]} {
        lappend xs $x
    }
    foreach x [concat $xs $x1] {
        incr sites
        set distance [nearest_spare $x $y]
        if {$distance > $worst_site} {
            set worst_site $distance
            set worst_at [format "(%.0f, %.0f)" $x $y]
        }
    }
}
verdict "spare reach" [expr {[llength $full] > 0 && $worst_site <= $spare_reach_target + $spare_tolerance}] \
    [format "%d row sites, farthest %.1f um from a full cluster at %s, limit %.0f + %.0f" \
        $sites $worst_site $worst_at $spare_reach_target $spare_tolerance]

# Tie cells are left out, as in the flow
set worst_control 0.0
set worst_cell ""
set control_cells 0
foreach inst [$block getInsts] {
    set parts [split [$inst getName] .]
    if {[lindex $parts 0] ne "core" || [lindex $parts 1] ni $spare_control_units || [$inst isBlock] ||
        [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    incr control_cells
    set box [$inst getBBox]
    set distance [nearest_spare [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    if {$distance > $worst_control} {
        set worst_control $distance
        set worst_cell [$inst getName]
    }
}
verdict "spare control reach" [expr {[llength $full] > 0 && $control_cells > 0 && $worst_control <= $spare_control_target + $spare_tolerance}] \
    [format "%d cells of %s, farthest %.1f um (%s), limit %.0f + %.0f" \
        $control_cells $spare_control_units $worst_control $worst_cell $spare_control_target $spare_tolerance]

verdict "spares off chains" [expr {$spare_flops > 0 && [llength $chained_spares] == 0}] \
    "$spare_flops spare flops, [llength $chained_spares] on a chain [lrange $chained_spares 0 4]"

# -----------------------------------------------------------------------------
# Hold delays at SRAM inputs
# -----------------------------------------------------------------------------

# A delay cell whose fanout, through buffers and other delay cells, reaches
# both an SRAM input and other logic also delays that logic
proc delay_reach {inst depth} {
    set macro 0
    set logic 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set master [[$load getInst] getMaster]
            set name   [$master getName]
            if {[$master isBlock]} {
                set macro 1
            } elseif {[string match sg13g2_antenna* $name]} {
                continue
            } elseif {$depth < 8 && [regexp {^sg13g2_(buf|dlygate)} $name]} {
                lassign [delay_reach [$load getInst] [expr {$depth + 1}]] below_macro below_logic
                set macro [expr {$macro || $below_macro}]
                set logic [expr {$logic || $below_logic}]
            } else {
                set logic 1
            }
        }
    }
    return [list $macro $logic]
}

set delay_cells 0
set shared_delays {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        continue
    }
    incr delay_cells
    lassign [delay_reach $inst 0] macro logic
    if {$macro && $logic} {
        lappend shared_delays [$inst getName]
    }
}
if {$delay_cells > 0} {
    verdict "hold delays at SRAM inputs" [expr {[llength $shared_delays] == 0}] \
        "$delay_cells delay cells, [llength $shared_delays] reach an SRAM input and other logic [lrange $shared_delays 0 4]"
} else {
    puts [format "%-4s  %-26s %s" "n/a" "hold delays at SRAM inputs" "no delay cell before the hold repair, nothing judged"]
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

if {$misses > 0} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
