# =============================================================================
# eco_scan.tcl
# Shift-mode repair and reroute of the routed database
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../settings.tcl
source $::env(OUT_DIR)/$::env(ECO)_before.tcl

set block [ord::get_db_block]

# A cell's place, master and the net on each of its pins. Pin swapping
# changes only the last.
proc signature {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list {*}[$inst getLocation] [[$inst getMaster] getName] $nets]
}

proc unchanged {before inst} {
    set name [$inst getName]
    return [expr {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]}]
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Nets that the functional repair changed have no parasitics in these files
# and read as unloaded
read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -----------------------------------------------------------------------------
# Shift repair
# -----------------------------------------------------------------------------

# In shift every clock mux selects clk, so the scan inputs meet a tree that
# the functional mode does not time against them, and the reset bypass is
# bounded from its pad
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set_dont_touch [get_cells clock_trunk_*]
set_dont_touch [get_nets clock_trunk_net_*]

# The hold repair leaves the nets that the scan input pads drive alone, so
# each chain's first scan pin gets delay cells in front of it until its
# hold is met
set delay_master sg13g2_dlygate4sd3_1
set delay_count  0

# Input pins behind a net, through any buffers
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads {*}[input_loads [[[$iterm getInst] findITerm X] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {![string match scan_in* $port]} {
        continue
    }
    set pad_input NULL
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            set pad_input [[$iterm getInst] findITerm p2c]
        }
    }
    foreach load [input_loads [$pad_input getNet]] {
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        if {[llength [find_timing_paths -to $pin -path_delay min]] == 0} {
            continue
        }
        for {set step 0} {$step < 16} {incr step} {
            set slack [get_property [find_timing_paths -to $pin -path_delay min] slack]
            if {$slack >= $eco_hold_margin} {
                break
            }
            insert_buffer -buffer_cell $delay_master -net [get_full_name [get_nets -of_objects $pin]] \
                -load_pins $pin -location [lmap value [[$load getInst] getLocation] {expr {$value / 1000.0}}] \
                -buffer_name scan_delay_$delay_count -net_name scan_delay_${delay_count}_net
            incr delay_count
        }
        puts [format "Scan input %-12s %s: hold slack %.3f ns after %d delay cells" $port [get_full_name $pin] $slack $step]
    }
}

repair_timing -hold  -hold_margin  $eco_hold_margin -verbose
repair_timing -setup -setup_margin $eco_setup_margin -verbose
global_connect

# The router may move the trunk's wires, and antenna repair must then be
# free to put a diode on it
unset_dont_touch [get_cells clock_trunk_*]
unset_dont_touch [get_nets clock_trunk_net_*]

# Only new and resized cells may move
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
# Nets under a non-default rule are routed afresh as well. The router
# otherwise moves their wires round the new routes and left nine of them
# open on run D.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    odb::dbWire_destroy [$net getWire]
}
puts "ECO: [dict size $changed] nets rerouted"

# The global route is run afresh rather than incrementally. The detailed
# router keeps the wires of every net that still has them.
global_route -congestion_report_file $::env(OUT_DIR)/$::env(ECO)_congestion.rpt
set_thread_count $::env(THREADS)
set route_arguments [list -output_drc $::env(OUT_DIR)/$::env(ECO)_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# Rerouted long nets can break the antenna rules again
for {set round 0} {$round < $antenna_route_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    global_connect
    detailed_route {*}$route_arguments
}

set antennas   [check_antennas -report_file $::env(OUT_DIR)/$::env(ECO)_antenna.rpt]
set violations [drt::detailed_route_num_drvs]
puts "Router violations: $violations, antenna violations: $antennas"

write_db $::env(OUT_DIR)/$::env(ECO).odb

if {$violations > 0} {
    error "the ECO route left $violations violations, see $::env(OUT_DIR)/$::env(ECO)_drc.rpt"
}
if {$antennas > 0} {
    error "$antennas nets break the antenna rules after the ECO, see $::env(OUT_DIR)/$::env(ECO)_antenna.rpt"
}
if {![design_is_routed -verbose]} {
    error "some nets are not routed after the ECO"
}
