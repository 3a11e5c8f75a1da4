# =============================================================================
# place.tcl
# Global placement, scan stitching and placed timing
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../settings.tcl

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# Timing-driven mode keeps each pipeline stage's registers together, which
# wire length alone did not (run G6). Scan chains are stitched only after
# this step, so shift paths play no part in it.
create_fences [ord::get_db_block]
global_placement -timing_driven -routability_driven -density $placement_density -pad_left 1 -pad_right 1

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source [file dirname [info script]]/scan_chains.tcl
global_connect

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

source [file dirname [info script]]/spares.tcl

# -----------------------------------------------------------------------------
# Electrical repair and legalization
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
legalize_in_fences
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# Spare flops have their clock tied low, so the timer lists them as
# unclocked registers. Only lines that name a pin of a spare are dropped,
# with a heading whose every line was one, so anything else still fails.
proc without_spares {path} {
    set kept    {}
    set dropped 0
    set section {}
    set report [open $path]
    foreach line [concat [split [string trimright [read $report] "\n"] "\n"] [list ""]] {
        if {$line eq "" || ![string is space [string index $line 0]]} {
            set items [lrange $section 1 end]
            set left  [lsearch -all -inline -not -regexp $items {^\s+spare_[0-9]+_[a-z0-9]+_[0-9]+/\S+$}]
            incr dropped [expr {[llength $items] - [llength $left]}]
            if {[llength $section] > 0 && ([llength $left] > 0 || [llength $items] == 0)} {
                lappend kept [lindex $section 0] {*}$left
            }
            set section {}
        }
        if {$line ne ""} {
            lappend section $line
        }
    }
    close $report
    return [list $kept $dropped]
}

set setup_report $::env(OUT_DIR)/check_setup.txt
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks > $setup_report
lassign [without_spares $setup_report] problems dropped
puts "check_setup: $dropped lines on spare cells left out"
if {[llength $problems] > 0} {
    error "check_setup found problems, see $setup_report: [lrange $problems 0 9]"
}

# The timer calls an endpoint unconstrained when its only start is an input
# port bounded by set_max_delay with no clock, as a scan input is in this
# mode, so such endpoints are traced back through buffers to their pad
proc fed_by_input_pad {pin} {
    while {1} {
        set net    [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set master [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match sg13g2_IOPadIn $master]} {
            return 1
        }
        if {![string match sg13g2_buf_* $master]} {
            return 0
        }
        set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name == A"]
    }
}

set endpoint_report $::env(OUT_DIR)/unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $endpoint_report
set unconstrained {}
lassign [without_spares $endpoint_report] lines dropped
puts "Unconstrained endpoints: $dropped on spare cells left out"
foreach line $lines {
    if {[string match "  *" $line] && ![fed_by_input_pad [get_pins [string trim $line]]]} {
        lappend unconstrained [string trim $line]
    }
}
if {[llength $unconstrained] > 0} {
    error "unconstrained endpoints: [lrange $unconstrained 0 9]"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_design_area

write_db  $::env(OUT_DIR)/4_place.odb
write_def $::env(OUT_DIR)/4_place.def
