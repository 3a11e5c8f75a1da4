# =============================================================================
# macro_hold.tcl
# Hold delays put at the SRAM input pins themselves
# =============================================================================

# The SRAM inputs need hold delay at the fast corner. repair_timing puts it
# in at a driver further up, which also delays the logic that shares the net
# (run G1: 95 delay cells ahead of detection's compare). Each failing SRAM
# input therefore gets delay cells of its own, right at the pin, before the
# flow's hold repair runs.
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
        set box   [[sta::sta_to_db_pin $pin] getBBox]
        set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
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
