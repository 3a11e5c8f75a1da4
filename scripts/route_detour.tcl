# =============================================================================
# route_detour.tcl
# Routed length against pin box of every signal net
# =============================================================================

set detour_limit      2.0
set detour_path_count 100

# Nets in a smaller pin box are left out, because the global route's
# 7.2 um cells set their length
set detour_floor 20.0

# -----------------------------------------------------------------------------
# Lengths by layer, in database units
# -----------------------------------------------------------------------------

# Every path of a wire is a run of points on one layer. A via keeps the
# point and moves the run to its other layer.
proc wire_lengths {wire} {
    set lengths [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                             $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne {}} {
                set step [expr {abs([lindex $point 0] - [lindex $previous 0]) +
                                abs([lindex $point 1] - [lindex $previous 1])}]
                dict incr lengths $layer $step
            }
            set previous $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        }
    }
    return $lengths
}

# A guide is one cell wide across its run, so its length is the long side
# less the short one
proc guide_lengths {net} {
    set lengths [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set span [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
        dict incr lengths [[$guide getLayer] getName] $span
    }
    return $lengths
}

proc length_sum {lengths} {
    set sum 0
    foreach value [dict values $lengths] {
        incr sum $value
    }
    return $sum
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return -1
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc driver_and_loads {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver "[pin_name $iterm] ([[[$iterm getInst] getMaster] getName])"
        } else {
            lappend loads [pin_name $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
        } else {
            lappend loads [$bterm getName]
        }
    }
    if {[llength $loads] > 3} {
        set loads [list {*}[lrange $loads 0 2] "and [expr {[llength $loads] - 3}] more"]
    }
    return "$driver -> [join $loads {, }]"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc report_detours {report_file} {
    global detour_limit detour_floor detour_path_count
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Signal nets with a routed length
    set nets {}
    set detailed 0
    set small 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [half_perimeter $net]
        if {$pin_box < 0} {
            continue
        }
        set global [expr {[length_sum [guide_lengths $net]] / double($dbu)}]
        set wire   [$net getWire]
        if {$wire ne "NULL"} {
            set length [expr {[length_sum [wire_lengths $wire]] / double($dbu)}]
            incr detailed
        } elseif {$global > 0} {
            set length $global
        } else {
            continue
        }
        set pin_box [expr {$pin_box / double($dbu)}]
        if {$pin_box < $detour_floor} {
            incr small
            continue
        }
        lappend nets [list [$net getName] [expr {$length / $pin_box}] $length $global $pin_box $net]
    }
    if {[llength $nets] == 0} {
        error "no signal net in [$block getName] has a routed length"
    }
    set source [expr {$detailed > 0 ? "detailed wires" : "global route guides"}]

    set nets     [lsort -real -decreasing -index 1 $nets]
    set detoured [lmap entry $nets {expr {[lindex $entry 1] > $detour_limit ? $entry : [continue]}}]
    set past_guides 0
    if {$detailed > 0} {
        foreach entry $nets {
            lassign $entry name ratio length global
            if {$global > 0 && $length > $detour_limit * $global} {
                incr past_guides
            }
        }
    }

    # Nets on the worst setup paths
    set detour_names [dict create]
    foreach entry $detoured {
        dict set detour_names [lindex $entry 0] $entry
    }
    set ends [find_timing_paths -path_delay max -group_path_count $detour_path_count \
                  -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange $ends 0 [expr {$detour_path_count - 1}]]
    if {[llength $ends] == 0} {
        error "the timer found no setup path"
    }
    set on_paths [dict create]
    set paths_hit 0
    foreach end $ends {
        set hit 0
        foreach pin [[$end path] pins] {
            set net [$pin net]
            if {$net eq "NULL"} {
                continue
            }
            set name [[sta::sta_to_db_net $net] getName]
            if {[dict exists $detour_names $name]} {
                set hit 1
                if {![dict exists $on_paths $name]} {
                    dict set on_paths $name [$end slack]
                }
            }
        }
        incr paths_hit $hit
    }

    set out [open $report_file w]
    puts $out "Design          [$block getName]"
    puts $out "Length from     $source"
    puts $out [format "Nets measured   %d signal nets with a pin box of %.0f um or more (%d smaller)" \
                   [llength $nets] $detour_floor $small]
    puts $out [format "Detoured        %d nets routed more than %.1f times their pin box" \
                   [llength $detoured] $detour_limit]
    puts $out [format "Worst ratio     %.2f on %s" [lindex $nets 0 1] [lindex $nets 0 0]]
    if {$detailed > 0} {
        puts $out [format "Past the guide  %d nets routed more than %.1f times their global route" \
                       $past_guides $detour_limit]
    }
    puts $out [format "Setup paths     %d of the %d worst pass through a detoured net (%d nets)" \
                   $paths_hit [llength $ends] [dict size $on_paths]]
    puts $out [format "Worst slack     %.3f ns, path %d at %.3f ns" \
                   [expr {[[lindex $ends 0] slack] * 1e9}] [llength $ends] \
                   [expr {[[lindex $ends end] slack] * 1e9}]]

    puts $out "\nEvery detoured net by ratio, lengths in um\n"
    puts $out [format "%-40s %6s %8s %8s %8s  %s" Net Ratio Routed Global "Pin box" "Driver -> loads"]
    foreach entry $detoured {
        lassign $entry name ratio length global pin_box net
        puts $out [format "%-40s %6.2f %8.1f %8.1f %8.1f  %s" \
                       $name $ratio $length $global $pin_box [driver_and_loads $net]]
    }

    puts $out "\nDetoured nets on the worst setup paths, by path slack\n"
    puts $out [format "%-40s %6s %8s %8s %8s %8s" Net Ratio Routed Global "Pin box" "Slack"]
    foreach {name slack} [lsort -stride 2 -index 1 -real [dict get $on_paths]] {
        lassign [dict get $detour_names $name] name ratio length global pin_box
        puts $out [format "%-40s %6.2f %8.1f %8.1f %8.1f %8.3f" \
                       $name $ratio $length $global $pin_box [expr {$slack * 1e9}]]
    }
    close $out
    return [llength $detoured]
}

# -----------------------------------------------------------------------------
# Stand-alone run
# -----------------------------------------------------------------------------

# The report runs at once only when no design is loaded yet. Sourced after
# global_route, the file just defines report_detours.
if {[ord::get_db_block] eq "NULL"} {
    if {![file readable $::env(DATABASE)]} {
        error "cannot read $::env(DATABASE)"
    }
    source [file dirname [info script]]/../flow/scripts/setup.tcl
    if {[ord::get_db_block] eq "NULL"} {
        error "$::env(DATABASE) holds no design"
    }
    set_propagated_clock [all_clocks]
    if {[info exists ::env(SPEF_DIR)]} {
        read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
        read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef
    } else {
        estimate_parasitics -global_routing
    }
    set detour_count [report_detours $::env(REPORT)]
    puts "Detoured nets: $detour_count, report in $::env(REPORT)"
}
