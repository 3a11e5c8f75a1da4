# =============================================================================
# finish.tcl
# Fill cells and the final database, DEF, netlist and SDC
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../settings.tcl


# -----------------------------------------------------------------------------
# Fill cells
# -----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Net names
# -----------------------------------------------------------------------------

# Verilog keeps nets and instances in one name space, so a net that carries
# the name of an instance is renamed before the netlist is written
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        puts "Net [$net getName] renamed to [$net getName]_net"
        $net rename [$net getName]_net
    }
}

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

set final $::env(OUT_DIR)/teesta_acq
write_db      $final.odb
write_def     $final.def
write_verilog $final.v
foreach mode {func scan} {
    file copy -force [file dirname [info script]]/../../constraints/$mode.sdc ${final}_$mode.sdc
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_design_area
report_cell_usage

# Extraction replaces the router's patches in this session, so it runs only
# after every view is written
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
