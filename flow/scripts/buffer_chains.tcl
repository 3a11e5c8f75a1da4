# =============================================================================
# buffer_chains.tcl
# Chains of repair buffers taken out
# =============================================================================

# repair_timing can string a dozen or more rebuffer cells in series within a
# few microns, each driving only the next, which adds delay and no drive. In
# each such chain the first buffer is kept and the rest are removed, so the
# net keeps one stage of isolation.
proc find_buffer_chains {min_length} {
    set block [ord::get_db_block]

    # Next buffer of each repair buffer whose output drives only that one
    set next [dict create]
    set has_previous [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match rebuffer* $name]} {
            continue
        }
        set loads {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {![$load isOutputSignal]} {
                    lappend loads [[$load getInst] getName]
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                lappend loads port
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
            dict set next $name [lindex $loads 0]
            dict set has_previous [lindex $loads 0] 1
        }
    }

    # Walk each chain from its head
    set removed {}
    set chains 0
    dict for {head successor} $next {
        if {[dict exists $has_previous $head]} {
            continue
        }
        set chain [list $head]
        set current $head
        while {[dict exists $next $current]} {
            set current [dict get $next $current]
            lappend chain $current
        }
        if {[llength $chain] >= $min_length} {
            incr chains
            lappend removed {*}[lrange $chain 1 end]
        }
    }

    return [list $chains $removed]
}

proc remove_buffer_chains {min_length} {
    lassign [find_buffer_chains $min_length] chains removed
    puts "Buffer chains of $min_length or more: $chains, [llength $removed] buffers to remove"
    if {[llength $removed] == 0} {
        return 0
    }

    remove_named_buffers $removed
    return [llength $removed]
}

# remove_buffers strips every buffer, the clock tree too, when one of its
# names matches nothing, so every name is resolved first and the instance
# count is checked afterwards
proc remove_named_buffers {names} {
    set block [ord::get_db_block]
    set found [get_cells -quiet $names]
    if {[llength $names] == 0 || [llength $found] != [llength $names]} {
        error "buffer removal: [llength $names] names resolve to [llength $found] cells"
    }
    set before [llength [$block getInsts]]
    remove_buffers {*}$names
    set after [llength [$block getInsts]]
    if {$before - $after != [llength $names]} {
        error "buffer removal: [expr {$before - $after}] instances removed instead of [llength $names]"
    }
    puts "Buffers removed: $before instances before, $after after"
}
