# =============================================================================
# cts.tcl
# Core clock trunk, clock trees and timing repair
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Trunk path
# -----------------------------------------------------------------------------

# Clock pads are found from their ports, their core-side pin is p2c
proc pad_output {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
            return [$inst findITerm p2c]
        }
    }
    error "no pad on port $port"
}

set core     [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set column_x  [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

set macro_top 0
set work_banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set macro_top [expr {max($macro_top, [$box yMax])}]
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        lappend work_banks [list [$box yMin] [$box yMax]]
    }
}
set work_banks [lsort -integer -index 0 $work_banks]
set north_band_y [expr {($macro_top / double($dbu) + $core_top) / 2.0}]
set channel_e_y  [expr {([lindex $work_banks 1 1] + [lindex $work_banks 2 0]) / 2.0 / $dbu}]

# From the pad into the north band, west to the column's centre line and
# down it to the centre of channel E
set pad_pin [pad_output $block clk]
set pad_x   [expr {([[$pad_pin getBBox] xMin] + [[$pad_pin getBBox] xMax]) / 2.0 / $dbu}]
set trunk_path [list \
    [list $pad_x   [expr {$core_top - 10.0}]] \
    [list $pad_x   $north_band_y] \
    [list $column_x $north_band_y] \
    [list $column_x $channel_e_y]]

set trunk_length 0.0
foreach from [lrange $trunk_path 0 end-1] to [lrange $trunk_path 1 end] {
    set trunk_length [expr {$trunk_length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set trunk_segments [expr {int(ceil($trunk_length / $clock_trunk_spacing))}]

proc point_along {path distance} {
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lassign $from x0 y0
        lassign $to   x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length} {
            set share [expr {$length > 0 ? $distance / $length : 0.0}]
            return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lindex $path end]
}

# -----------------------------------------------------------------------------
# Trunk buffers
# -----------------------------------------------------------------------------

# Each buffer takes over the loads of the one before it, so the last one
# drives the whole tree from the centre of channel E
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set tap_net      [$pad_pin getNet]
set driver       $pad_pin
set trunk_nets   {}
for {set i 0} {$i <= $trunk_segments} {incr i} {
    lassign [point_along $trunk_path [expr {$trunk_length * $i / $trunk_segments}]] x y
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$i]
    $buffer setLocation [expr {round(($x - [$trunk_master getWidth] / 2.0 / $dbu) * $dbu)}] \
                        [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED

    set net [odb::dbNet_create $block clock_trunk_net_$i]
    $net setSigType CLOCK
    $driver disconnect
    $driver connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tap_net
    set driver [$buffer findITerm X]
    lappend trunk_nets [$net getName]
}
global_connect
puts "Clock trunk: [expr {$trunk_segments + 1}] buffers over [format %.0f $trunk_length] um, tap net [$tap_net getName]"

# Double width and spacing on every trunk net. The top metals carry no
# signals and keep their own rule.
create_ndr -name clock_trunk \
    -width   {Metal1:Metal5 *2 TopMetal1:TopMetal2 *1} \
    -spacing {Metal1:Metal5 *2 TopMetal1:TopMetal2 *1}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

# -----------------------------------------------------------------------------
# Clock gate feed
# -----------------------------------------------------------------------------

# The clock gates take the clock beside the last trunk buffer rather than at
# the leaves of the main tree, so that the trees behind them start early
# enough to be balanced against it
set gate_feed [odb::dbNet_create $block clock_gate_feed]
$gate_feed setSigType CLOCK
set gate_driver [odb::dbInst_create $block $trunk_master clock_gate_driver]
$gate_driver setLocation {*}[$buffer getLocation]
$gate_driver setPlacementStatus PLACED
[$gate_driver findITerm A] connect [[$buffer findITerm A] getNet]
[$gate_driver findITerm X] connect $gate_feed
set gated_nets {}
foreach iterm [$tap_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm disconnect
        $iterm connect $gate_feed
        lappend gated_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
}
global_connect

# -----------------------------------------------------------------------------
# Test clock feed
# -----------------------------------------------------------------------------

# In scan mode the sample and SPI trees hang on clk behind their clock
# muxes. Fed from leaves of the main tree, they ended about 0.4 ns after its
# latest sink, so each mux takes its test input from the trunk's end instead
# and is delayed to the main tree's window further down.
set test_feed [odb::dbNet_create $block clock_test_feed]
$test_feed setSigType CLOCK
set test_driver [odb::dbInst_create $block $trunk_master clock_test_driver]
$test_driver setLocation {*}[$buffer getLocation]
$test_driver setPlacementStatus PLACED
[$test_driver findITerm A] connect [[$buffer findITerm A] getNet]
[$test_driver findITerm X] connect $test_feed

set test_muxes [dict create]
foreach port {smp_clk spi_sck} {
    foreach iterm [[[pad_output $block $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "A0"} {
            set test_input [[$iterm getInst] findITerm A1]
            $test_input disconnect
            $test_input connect $test_feed
            dict set test_muxes $port [[$iterm getInst] getName]
        }
    }
}
if {[dict size $test_muxes] != 2} {
    error "expected the test clock muxes of smp_clk and spi_sck, found [dict keys $test_muxes]"
}
global_connect

# -----------------------------------------------------------------------------
# Regional drivers in the column
# -----------------------------------------------------------------------------

# No layer below Metal5 crosses a macro row upright, so a branch from one
# row gap to the next must run through the column. Each clock net's sinks
# are therefore split by the row gap they lie in, and each gap gets a driver
# of its own at the column's centre line, below which the tree stays inside
# the gap.
set macro_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set macro_rows [lsort -real -index 0 $macro_rows]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set row_gaps {}
set gap_start $core_bottom
foreach row $macro_rows {
    lassign $row low high
    if {$low > $gap_start + 1.0} {
        lappend row_gaps [list $gap_start $low]
    }
    set gap_start [expr {max($gap_start, $high)}]
}
if {$core_top > $gap_start + 1.0} {
    lappend row_gaps [list $gap_start $core_top]
}
puts "Row gaps: [lmap gap $row_gaps {format {%.0f-%.0f} {*}$gap}]"

proc gap_of {gaps y} {
    set best 0
    set best_distance inf
    set index 0
    foreach gap $gaps {
        lassign $gap low high
        set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

set region_master [[ord::get_db] findMaster $clock_root_buffer]
set region_nets   {}
proc split_by_region {block net} {
    global row_gaps dbu column_x region_master region_nets
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        dict lappend groups [gap_of $row_gaps $y] $iterm
    }
    if {[dict size $groups] < 2} {
        return [list [$net getName]]
    }
    # A clock gate drives its regions through a buffer beside it
    set source $net
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set name clock_region_head_[llength $region_nets]
            set head [odb::dbInst_create $block $region_master $name]
            $head setLocation {*}[[$iterm getInst] getLocation]
            $head setPlacementStatus PLACED
            set source [odb::dbNet_create $block ${name}_net]
            $source setSigType CLOCK
            [$head findITerm A] connect $net
            [$head findITerm X] connect $source
        }
    }

    set nets {}
    dict for {gap iterms} $groups {
        lassign [lindex $row_gaps $gap] low high
        set name clock_region_[llength $region_nets]
        set driver [odb::dbInst_create $block $region_master $name]
        $driver setLocation [expr {round(($column_x - [$region_master getWidth] / 2.0 / $dbu) * $dbu)}] \
                            [expr {round(($low + $high) / 2.0 * $dbu)}]
        $driver setPlacementStatus PLACED
        set region_net [odb::dbNet_create $block ${name}_net]
        $region_net setSigType CLOCK
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $region_net
        }
        [$driver findITerm A] connect $source
        [$driver findITerm X] connect $region_net
        lappend region_nets [$region_net getName]
        lappend nets [$region_net getName]
        puts [format "Region driver %-18s gap %4.0f-%4.0f um, %5d sinks from %s" $name $low $high [llength $iterms] [$net getName]]
    }
    assign_ndr -ndr clock_trunk -net [$source getName]
    return $nets
}

set split_nets {}
foreach name [list [$tap_net getName] [$gate_feed getName] {*}$gated_nets] {
    lappend split_nets {*}[split_by_region $block [$block findNet $name]]
}

# The test feed's regional nets drive one mux each and get no tree
split_by_region $block $test_feed
global_connect

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# The tree builder takes the nets below the trunk, each clock gate's output
# and each test clock mux output, so that it does not buffer the trunk again
set tree_nets $split_nets
set local_nets [dict create]
foreach port {smp_clk spi_sck} {
    foreach iterm [[[pad_output $block $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "A0"} {
            dict set local_nets $port [[[[$iterm getInst] findITerm X] getNet] getName]
            lappend tree_nets [dict get $local_nets $port]
        }
    }
}
puts "Clock tree nets: $tree_nets"

clock_tree_synthesis \
    -clk_nets                     $tree_nets \
    -buf_list                     $clock_buffers \
    -root_buf                     $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size        $clock_macro_cluster_size \
    -distance_between_buffers     $clock_buffer_distance \
    -repair_clock_nets \
    -apply_ndr                    none
legalize_in_fences

# -----------------------------------------------------------------------------
# Tree balancing
# -----------------------------------------------------------------------------

# Sinks below a load pin, through the tree's buffers. Clock gates end the
# walk, since their trees are balanced on their own, and so do the test
# clock muxes, which pass this clock only in scan mode. The inverters on
# the tree are the builder's dummy loads and drive nothing.
proc tree_sinks {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set sinks {}
        foreach load [$net getITerms] {
            if {[$load getIoType] eq "INPUT"} {
                lappend sinks {*}[tree_sinks $load]
            }
        }
        return $sinks
    }
    if {$master eq "sg13g2_slgcp_1" || [string match sg13g2_mux2_* $master] || [string match sg13g2_inv_* $master]} {
        return {}
    }
    return [list [$inst getName]/[[$iterm getMTerm] getName]]
}

# Latest rising arrival at a pin, in ns, of one clock or of any
proc latest_arrival {pin corner {clock *}} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set latest 0.0
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag  [$path tag]
        if {[lindex $tag 1] eq $corner && [string match $clock [lindex $tag 3]]} {
            set latest [expr {max($latest, [$path arrival] * 1e9)}]
        }
    }
    $paths finish
    return $latest
}

# The roots of the subtrees are the loads of the tap net and of each gated
# clock net. The widest subtree sets the window that every subtree must
# fit, ending at the latest arrival, and each subtree that starts ahead of
# the window gets buffers in front of its root.
proc subtree_roots {block nets} {
    set roots {}
    foreach name $nets {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [llength [tree_sinks $iterm]] > 0} {
                lappend roots $iterm
            }
        }
    }
    return $roots
}

set balanced_nets [list [$tap_net getName] {*}$gated_nets]

set balance_master [[ord::get_db] findMaster $clock_balance_buffer]
set balance_count  0

# Delay cells go in front of a load pin, beside its instance
proc insert_delay_cells {block master iterm count} {
    global balance_count
    set location [[$iterm getInst] getLocation]
    for {set i 0} {$i < $count} {incr i} {
        set name clock_balance_$balance_count
        set delay [odb::dbInst_create $block $master $name]
        $delay setLocation {*}$location
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set upstream [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$delay findITerm A] connect $upstream
        [$delay findITerm X] connect $net
        incr balance_count
    }
}

set_propagated_clock [all_clocks]
for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
    estimate_parasitics -placement
    report_worst_slack -max
    set subtrees {}
    foreach root [subtree_roots $block $balanced_nets] {
        set arrivals {}
        foreach sink [tree_sinks $root] {
            lappend arrivals [latest_arrival $sink slow]
        }
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        lappend subtrees [list $root $low $high [llength $arrivals]]
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $subtrees {lindex $entry 2}]]
    set width  [tcl::mathfunc::max {*}[lmap entry $subtrees {expr {[lindex $entry 2] - [lindex $entry 1]}}]]
    set inserted 0
    foreach entry $subtrees {
        lassign $entry root low high count
        puts [format "Subtree %-60s sinks %5d arrival %.3f to %.3f ns" [[$root getInst] getName] $count $low $high]
        set steps [expr {max(0, round(($latest - $width - $low) / $clock_balance_step))}]
        insert_delay_cells $block $balance_master $root $steps
        incr inserted $steps
    }
    puts "Balancing pass $pass: $inserted buffers"
    if {$inserted == 0} {
        break
    }
    global_connect
}

# -----------------------------------------------------------------------------
# Leaf trimming
# -----------------------------------------------------------------------------

# The widest subtree still spreads by about 0.6 ns inside itself, since the
# builder balances each net only coarsely. Leaf buffers whose sinks all
# arrive more than clock_leaf_window ahead of the latest sink get delay
# cells in front of them, as long as their own latest sink stays inside
# the window.
estimate_parasitics -placement
report_worst_slack -max
set leaves [dict create]
foreach root [subtree_roots $block $balanced_nets] {
    foreach sink [tree_sinks $root] {
        set arrival [latest_arrival $sink slow]
        set slash   [string last / $sink]
        set iterm   [[$block findInst [string range $sink 0 [expr {$slash - 1}]]] findITerm [string range $sink [expr {$slash + 1}] end]]
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver getIoType] eq "OUTPUT" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                dict lappend leaves [[$driver getInst] getName] $arrival
            }
        }
    }
}
set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
set trimmed 0
set inserted 0
dict for {leaf arrivals} $leaves {
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set steps [expr {int(ceil(($latest - $clock_leaf_window - $low) / $clock_leaf_step))}]
    set room  [expr {int(floor(($latest - $high) / $clock_leaf_step))}]
    set steps [expr {max(0, min($steps, $room))}]
    if {$steps > 0} {
        insert_delay_cells $block $balance_master [[$block findInst $leaf] findITerm A] $steps
        incr trimmed
        incr inserted $steps
    }
}
puts "Leaf trimming: $inserted delay cells ahead of $trimmed of [dict size $leaves] leaf buffers"
global_connect

# -----------------------------------------------------------------------------
# Test clock balancing
# -----------------------------------------------------------------------------

# The functional constraints hold test_mode low and cut each mux's test
# arc, so both are lifted while the sample and SPI trees are timed on clk
proc test_mode_timing {enable} {
    set muxes [get_cells {core.clocks.*_clock_mux.*}]
    unset_case_analysis [get_ports test_mode]
    if {$enable} {
        unset_disable_timing -from A1 -to X $muxes
        set_case_analysis 1 [get_ports test_mode]
    } else {
        set_disable_timing -from A1 -to X $muxes
        set_case_analysis 0 [get_ports test_mode]
    }
    sta::find_timing
}

proc mux_sinks {block mux} {
    set sinks {}
    foreach load [[[[$block findInst $mux] findITerm X] getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} {
            lappend sinks {*}[tree_sinks $load]
        }
    }
    return $sinks
}

proc main_tree_arrivals {block corner} {
    global balanced_nets
    set arrivals {}
    foreach root [subtree_roots $block $balanced_nets] {
        foreach sink [tree_sinks $root] {
            lappend arrivals [latest_arrival $sink $corner]
        }
    }
    return $arrivals
}

# Each muxed tree is centred on the main tree's window at the slow corner
for {set pass 0} {$pass < $clock_balance_passes} {incr pass} {
    estimate_parasitics -placement
    sta::find_timing
    set arrivals [main_tree_arrivals $block slow]
    set centre [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]

    test_mode_timing 1
    set steps [dict create]
    dict for {port mux} $test_muxes {
        set arrivals [lmap sink [mux_sinks $block $mux] {latest_arrival $sink slow clk}]
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        if {$low <= 0.0} {
            error "no arrival of clk behind $mux in test mode"
        }
        dict set steps $mux [expr {max(0, round(($centre - ($low + $high) / 2.0) / $clock_balance_step))}]
        puts [format "Test clock %-8s sinks %4d arrival %.3f to %.3f ns, main tree centre %.3f ns, %d delay cells" \
            $port [llength $arrivals] $low $high $centre [dict get $steps $mux]]
    }
    test_mode_timing 0

    set inserted 0
    dict for {mux count} $steps {
        insert_delay_cells $block $balance_master [[$block findInst $mux] findITerm A1] $count
        incr inserted $count
    }
    puts "Test clock pass $pass: $inserted delay cells"
    if {$inserted == 0} {
        break
    }
    global_connect
}

legalize_in_fences
estimate_parasitics -placement

# The timer's latency and skew reports take early against late arrivals,
# so the spread of the late arrivals at the sinks is printed as well
proc report_clock_arrivals {} {
    global block balanced_nets local_nets test_muxes
    set trees [dict create clk $balanced_nets]
    dict for {clock net} $local_nets {
        dict set trees $clock [list $net]
    }
    foreach corner {slow fast} {
        report_clock_latency -scenes $corner -digits 3
        report_clock_skew -setup -scenes $corner -digits 3
        dict for {clock nets} $trees {
            set arrivals {}
            foreach root [subtree_roots $block $nets] {
                foreach sink [tree_sinks $root] {
                    lappend arrivals [latest_arrival $sink $corner]
                }
            }
            set low  [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            puts [format "Clock %-8s %s corner: %5d sinks, latest arrival %.3f to %.3f ns, spread %.3f ns" \
                $clock $corner [llength $arrivals] $low $high [expr {$high - $low}]]
        }

        set arrivals [main_tree_arrivals $block $corner]
        test_mode_timing 1
        dict for {port mux} $test_muxes {
            lappend arrivals {*}[lmap sink [mux_sinks $block $mux] {latest_arrival $sink $corner clk}]
        }
        test_mode_timing 0
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts [format "Clock clk test mode %s corner: %5d sinks, latest arrival %.3f to %.3f ns, spread %.3f ns" \
            $corner [llength $arrivals] $low $high [expr {$high - $low}]]
    }
}
report_clock_arrivals
report_worst_slack -max
report_worst_slack -min

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The scan enable is left free during repair. Its net is constant in this
# mode, so it would otherwise keep its fanout of one per flop, and the shift
# paths from each flop to the next scan input would get no hold repair.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Chains of repair buffers are cut back as at global route
source [file dirname [info script]]/buffer_chains.tcl
if {[remove_buffer_chains 3] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -verbose
}

source [file dirname [info script]]/macro_hold.tcl
repair_macro_input_hold $hold_margin $macro_hold_delay $macro_hold_steps macro_hold_tree
legalize_in_fences
estimate_parasitics -placement
repair_timing -hold  -hold_margin  $hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]
legalize_in_fences
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_arrivals
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_design_area

write_db  $::env(OUT_DIR)/6_cts.odb
write_sdc $::env(OUT_DIR)/6_cts.sdc
