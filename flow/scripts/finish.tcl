# =============================================================================
# finish.tcl
# Top straps, fill cells and the final views
# =============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../settings.tcl

# -----------------------------------------------------------------------------
# Top straps
# -----------------------------------------------------------------------------

# At the peak-power window the grid of 2.2 um straps dropped 1.61% on VDD
# (run E2, limit 1.6%), mostly across the TopMetal mesh from the pads to
# the core's centre. The straps are widened here on the routed database.
# No signal uses these layers, and their vias to the layers below stay as
# the grid stage made them, so no routed wire changes.
#
# Only the straps inside the outer edge of the core ring are widened. The
# stripes from the supply pads to the ring keep the pad pin's width
# (3.33 um): widened to 6.0 um on run E3, each came 0.985 um from the first
# TopMetal2 strap of its net over the ring, four markers of TM2.b (2.0 um
# space or notch) in the whole sign-off.
set strap_width 6.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set widened 0
set ring {}
foreach supply {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "RING"} {
                if {$ring eq {}} {
                    set ring [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } else {
                    lassign $ring rx0 ry0 rx1 ry1
                    set ring [list [expr {min($rx0, [$box xMin])}] [expr {min($ry0, [$box yMin])}] \
                                   [expr {max($rx1, [$box xMax])}] [expr {max($ry1, [$box yMax])}]]
                }
            }
        }
    }
}
if {$ring eq {}} {
    error "the supply nets have no core ring"
}
lassign $ring ring_x0 ring_y0 ring_x1 ring_y1
set kept 0
foreach supply {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set vertical   [expr {$layer eq "TopMetal1" && [$box getDX] < [$box getDY]}]
            set horizontal [expr {$layer eq "TopMetal2" && [$box getDY] < [$box getDX]}]
            set narrow     [expr {min([$box getDX], [$box getDY]) < round($strap_width * $dbu)}]
            if {!($vertical || $horizontal) || !$narrow} {
                continue
            }
            if {[$box xMin] < $ring_x0 || [$box yMin] < $ring_y0 ||
                [$box xMax] > $ring_x1 || [$box yMax] > $ring_y1} {
                incr kept
                continue
            }
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set half [expr {round($strap_width * $dbu) / 2}]
            if {$vertical} {
                set middle [expr {($x0 + $x1) / 2}]
                set x0 [expr {$middle - $half}]
                set x1 [expr {$middle + $half}]
            } else {
                set middle [expr {($y0 + $y1) / 2}]
                set y0 [expr {$middle - $half}]
                set y1 [expr {$middle + $half}]
            }
            set tech_layer [$box getTechLayer]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $tech_layer $x0 $y0 $x1 $y1 STRIPE
            incr widened
        }
    }
}
puts "Top straps widened to $strap_width um: $widened; pad stripes outside the ring kept: $kept"

# -----------------------------------------------------------------------------
# Fill cells
# -----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Clock trunk stubs
# -----------------------------------------------------------------------------

# Every pin-access stub of the trunk that lies outside its pin is widened to
# the trunk's double width (trunk_stubs.tcl); trunk_check.tcl judges it
source [file dirname [info script]]/trunk_stubs.tcl
puts "Trunk stubs widened: [widen_trunk_stubs [ord::get_db_block] clock_trunk $::env(OUT_DIR)/trunk_stubs_drc]"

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
# after every view is written. Its result reaches the timer only through a
# SPEF, written for each corner with the capacitance scaled as the sign-off's
# extraction scales it (1.12 slow, 0.88 fast). Each adjust_rc factor applies
# to the extracted values, not on top of the previous call.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set report_spef $::env(OUT_DIR)/finish_report
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${report_spef}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef ${report_spef}_fast.spef
read_spef -corner slow ${report_spef}_slow.spef
read_spef -corner fast ${report_spef}_fast.spef
file delete ${report_spef}_slow.spef ${report_spef}_fast.spef

# The SDC leaves the clocks ideal, and the database does not keep the
# propagation that the clock tree stage set
set_propagated_clock [all_clocks]

report_clock_properties clk
report_worst_slack -max -digits 4
report_tns -max -digits 4
report_worst_slack -min -digits 4
report_tns -min -digits 4
