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

# The design repair buffers a long net as if its wire ran straight between
# the pins, while nets from one row gap to the next are routed round the
# macro rows at two to ten times that length. It therefore takes twice the
# platform's signal wire resistance and capacitance.
set_wire_rc -signal -resistance [expr {2 * 2.07259E-03}] -capacitance [expr {2 * 1.73072E-04}]

report_worst_slack -max -digits 3
report_tns -max -digits 2
report_worst_slack -min -digits 3
report_tns -min -digits 2

# -----------------------------------------------------------------------------
# Functional repair
# -----------------------------------------------------------------------------

# Every instance's place before the repair, so that the scan session can
# find the nets of new and moved cells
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

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [signature $inst]
}
set record [open $::env(OUT_DIR)/$::env(ECO)_before.tcl w]
puts $record [list set before $before]
close $record

# On run C the ECO left two trunk nets open at their buffer pins, although
# no trunk cell had changed, so the trunk is held out of the repair. Whether
# that alone keeps the nets whole has not been run yet.
set_dont_touch [get_cells clock_trunk_*]
set_dont_touch [get_nets clock_trunk_net_*]

# The test mode pin is freed for the design repair, or the reset bypass
# behind it keeps its overloaded gates
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
repair_timing -hold  -hold_margin  $eco_hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]
global_connect

write_db $::env(OUT_DIR)/$::env(ECO)_func.odb
