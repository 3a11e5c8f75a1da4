# =============================================================================
# macro_hold.tcl
# Hold delays put at the SRAM input pins themselves
# =============================================================================

# The SRAM inputs need hold delay at the fast corner. repair_timing puts it
# in at a driver further up, which also delays the logic that shares the net
# (run G1: 95 delay cells ahead of detection's compare). Each failing SRAM
# input therefore gets delay cells of its own, right at the pin, before the
# flow's hold repair runs.
# A cell put on the macro's outline counts as standing over the macro, and
# the legalization moves such a cell to the column's centre line (run H3:
# 790 um from its pin, with 1.49 ns of slew). The cells therefore start
# 6 um outside the macro, off the edge that holds the pin.
proc beside_macro_pin {iterm dbu} {
    set pin   [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set step [expr {6 * $dbu}]
    set edges [list \
        [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $step}]] \
        [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $step}]] \
        [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $step}] $y] \
        [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $step}] $y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc repair_macro_input_hold {margin master steps prefix} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Failing endpoints on SRAM inputs, from one search
    set failing {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        set pin [get_property $path endpoint]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lappend failing [get_full_name $pin]
    }

    set cells 0
    foreach name [lsort -unique $failing] {
        set pin   [get_pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        set location [beside_macro_pin $iterm $dbu]
        for {set step 0} {$step < $steps} {incr step} {
            insert_buffer -buffer_cell $master -net [get_full_name [get_nets -of_objects $pin]] \
                -load_pins $pin -location $location \
                -buffer_name ${prefix}_$cells -net_name ${prefix}_${cells}_net
            incr cells
            if {[get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack] >= $margin} {
                break
            }
        }
    }
    puts "SRAM input hold: [llength [lsort -unique $failing]] pins, $cells delay cells at the pins"
}
