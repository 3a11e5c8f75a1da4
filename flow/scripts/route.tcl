# =============================================================================
# route.tcl
# Global routing, antenna repair and detailed routing
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../settings.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# -----------------------------------------------------------------------------
# Diodes at macro pins
# -----------------------------------------------------------------------------

# The SRAM abstracts carry no antenna values, so the router cannot protect
# nets that cross a macro edge. A diode is placed beside every macro input
# and beside every gate that a macro output drives.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count  0
proc add_diode {block master net x y} {
    upvar diode_count diode_count
    set diode [odb::dbInst_create $block $master macro_diode_$diode_count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diode_count
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            set box [$iterm getBBox]
            add_diode $block $diode_master $net [$box xMin] [$box yMin]
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            foreach load [$net getITerms] {
                if {[$load getIoType] eq "INPUT" && ![[[$load getInst] getMaster] isBlock]} {
                    set location [[$load getInst] getLocation]
                    add_diode $block $diode_master $net [lindex $location 0] [lindex $location 1]
                }
            }
        }
    }
}
puts "Macro pin diodes: $diode_count"

global_connect

# -----------------------------------------------------------------------------
# Clock fanout
# -----------------------------------------------------------------------------

# The tree builder can leave a root driving more than the kit's fanout
# limit of eight. Its loads are split among copies of the driver in order
# of position, so every branch below it gains the same stage.
set clock_fanout_limit 8
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    if {[llength $loads] <= $clock_fanout_limit || $driver eq "NULL"} {
        continue
    }
    set master [[$driver getInst] getMaster]
    set groups [expr {int(ceil([llength $loads] / double($clock_fanout_limit)))}]
    set loads  [lsort -integer -index 1 $loads]
    set size   [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name clock_split_$split_count
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        set x 0
        set y 0
        foreach member $members {
            lassign $member iterm load_x load_y
            incr x $load_x
            incr y $load_y
            $iterm disconnect
            $iterm connect $branch
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        incr split_count
    }
    puts "Clock net [$net getName]: [llength $loads] loads split over $groups buffers"
}
global_connect

# Constant nets under case analysis are skipped by the design repair, so the
# test mode net keeps every load until both mode pins are freed
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize_in_fences
check_placement -verbose

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# Without -allow_congestion the router stops on any overflow that is left
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

source [file dirname [info script]]/../../scripts/route_detour.tcl
report_detours $::env(OUT_DIR)/detours_global.rpt

# Every failing setup endpoint with its worst path, before and after the
# repair, for sorting by cause (scripts/endpoint_classes.py)
proc report_failing_paths {file} {
    report_checks -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max 0 -format full -fields {input_pins net} -digits 3 > $file
}
report_failing_paths $::env(OUT_DIR)/paths_global.rpt

# -----------------------------------------------------------------------------
# Repair with global route parasitics
# -----------------------------------------------------------------------------

# Each repair is followed by an incremental route of the nets that it
# changed.
proc reroute_changes {name} {
    global_route -start_incremental
    legalize_in_fences
    global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_$name.rpt
    estimate_parasitics -global_routing
}

# The test mode pin is freed for the design repair, or the reset bypass
# behind it keeps its overloaded gates
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports test_mode]
reroute_changes design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
reroute_changes setup

# The chains that the repair strings are taken out, and the paths through
# them are repaired again by sizing alone
source [file dirname [info script]]/buffer_chains.tcl
if {[remove_buffer_chains 3] > 0} {
    reroute_changes chains
    report_worst_slack -max
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -verbose
    reroute_changes chains_sized
}
source [file dirname [info script]]/macro_hold.tcl
repair_macro_input_hold $hold_margin $macro_hold_delay $macro_hold_steps macro_hold_route
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]
reroute_changes hold

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_design_area
report_detours $::env(OUT_DIR)/detours_repaired.rpt
report_failing_paths $::env(OUT_DIR)/paths_repaired.rpt

write_db $::env(OUT_DIR)/7_global_route.odb

# -----------------------------------------------------------------------------
# Antenna repair
# -----------------------------------------------------------------------------

repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
set route_arguments [list \
    -output_drc           $::env(OUT_DIR)/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose              1]
detailed_route {*}$route_arguments

# Diodes added after routing need another pass of the router
for {set round 0} {$round < $antenna_route_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    global_connect
    detailed_route {*}$route_arguments
}

write_db $::env(OUT_DIR)/8_route.odb

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set antennas [check_antennas -report_file $::env(OUT_DIR)/antenna.rpt]
set violations [drt::detailed_route_num_drvs]
puts "Router violations: $violations, antenna violations: $antennas"
if {$violations > 0} {
    error "detailed routing left $violations violations, see $::env(OUT_DIR)/route_drc.rpt"
}
if {$antennas > 0} {
    error "$antennas nets break the antenna rules, see $::env(OUT_DIR)/antenna.rpt"
}
if {![design_is_routed -verbose]} {
    error "some nets are not routed"
}
