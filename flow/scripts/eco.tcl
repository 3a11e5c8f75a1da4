# =============================================================================
# eco.tcl
# Timing repair on the routed database with extracted parasitics
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../settings.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The sign-off extraction of this database, one file for each corner
read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_tns -max -digits 2
report_worst_slack -min -digits 3
report_tns -min -digits 2

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Every instance's place before the repair, so that the nets of new and
# moved cells can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# On run C the ECO left two trunk nets open at their buffer pins, although
# no trunk cell had changed, so the trunk is held out of the repair. Whether
# that alone keeps the nets whole has not been run yet.
set_dont_touch [get_cells clock_trunk_*]
set_dont_touch [get_nets clock_trunk_net_*]

unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
repair_timing -hold  -hold_margin  $eco_hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]
global_connect

# Only new and resized cells may move
proc unchanged {before inst} {
    set name [$inst getName]
    return [expr {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]}]
}
foreach inst [$block getInsts] {
    if {[unchanged $before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Reroute
# -----------------------------------------------------------------------------

# The wires of every net on a new or moved cell are removed, so the router
# connects the changed pins afresh
set changed [dict create]
foreach inst [$block getInsts] {
    if {[unchanged $before $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    odb::dbWire_destroy [$net getWire]
}
puts "ECO: [dict size $changed] nets rerouted"

global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_eco.rpt
set_thread_count $::env(THREADS)
set route_arguments [list -output_drc $::env(OUT_DIR)/eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# Rerouted long nets can break the antenna rules again
for {set round 0} {$round < $antenna_route_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    global_connect
    detailed_route {*}$route_arguments
}

set antennas   [check_antennas -report_file $::env(OUT_DIR)/eco_antenna.rpt]
set violations [drt::detailed_route_num_drvs]
puts "Router violations: $violations, antenna violations: $antennas"

write_db $::env(OUT_DIR)/9_eco.odb

if {$violations > 0} {
    error "the ECO route left $violations violations, see $::env(OUT_DIR)/eco_drc.rpt"
}
if {$antennas > 0} {
    error "$antennas nets break the antenna rules after the ECO, see $::env(OUT_DIR)/eco_antenna.rpt"
}
if {![design_is_routed -verbose]} {
    error "some nets are not routed after the ECO"
}
