# =============================================================================
# eco.tcl
# Timing repair and incremental reroute of the routed database
# =============================================================================

source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/../settings.tcl

# -----------------------------------------------------------------------------
# Settings of this stage alone
# -----------------------------------------------------------------------------

# These stand here and not in settings.tcl, whose content every stage from
# the floorplan on depends on.

# The chains' first scan pins are timed at the 40 ns test clock, so their
# delay cells cost nothing that binds. Run E2's second round estimated
# 0.135 ns of hold at scan_in[1] where the extraction found -0.042 ns, so
# they take a wider margin than the other hold endpoints (ns).
set eco_scan_hold_margin 0.15

# A net on a setup path within eco_detour_slack ns of failing, routed over
# eco_detour_ratio times its pin box and longer than eco_detour_length um,
# gets an eco_detour_buffer beside its driver, unless that driver is one of
# eco_detour_strong
set eco_detour_slack  0.20
set eco_detour_ratio  2.0
set eco_detour_length 300.0
set eco_detour_buffer sg13g2_buf_8
set eco_detour_strong {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}

# A buffer on a setup path within eco_detour_slack ns of failing that stands
# more than eco_stray_distance um outside the box of its driver and loads,
# with its two nets routed over eco_stray_ratio times that box, is moved
# into the box
set eco_stray_distance 100.0
set eco_stray_ratio    2.0

# -----------------------------------------------------------------------------
# Libraries and modes
# -----------------------------------------------------------------------------

# Both modes are timed in this one session, as four scenes, so that every
# repair sees functional and shift timing at both corners and neither
# mode's repair can undo the other's. The corners are defined here and not
# in setup.tcl because the shift scenes must exist before the platform's
# layer RC is set, which sizes its tables by the scenes present.
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

set liberty [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]]
foreach macro $macros {
    dict lappend liberty slow $sram_views/lib/${macro}_slow_1p08V_125C.lib
    dict lappend liberty fast $sram_views/lib/${macro}_fast_1p32V_m55C.lib
}

# Naming the first mode before the corners keeps the timer from dropping
# its default mode, with the functional constraints, when the second is made
set_mode func
define_corners slow fast
dict for {corner files} $liberty {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}

read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The sign-off extraction of this database, one file for each corner
read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef

set_mode scan
dict for {corner files} $liberty {
    define_scene scan_$corner -mode scan -spef $corner \
        -liberty [lmap file $files {file rootname [file tail $file]}]
}
read_sdc -mode scan $::env(SCAN_SDC)
sta::set_cmd_scene [sta::find_scene scan_slow]
set_propagated_clock [all_clocks]
sta::set_cmd_scene [sta::find_scene slow]

# Layer RC fitted to the sign-off extraction, as in every other stage, with
# the fast corner's capacitance scaled as in setup.tcl. Run E2's rounds set
# the slow values at every scene, which overstated the wire of a changed
# net at the fast corner and so its hold delay.
source $platform/setRC.tcl
set fast_capacitance_scale 0.786
set scenes {slow fast scan_slow scan_fast}
proc scene_scale {scene} {
    return [expr {[string match *fast $scene] ? $::fast_capacitance_scale : 1.0}]
}
foreach {layer resistance capacitance} {
    Metal2 4.38E-04 1.40E-04
    Metal3 4.42E-04 1.94E-04
    Metal4 4.35E-04 1.64E-04
    Metal5 4.40E-04 2.07E-04
} {
    foreach scene $scenes {
        set_layer_rc -corner $scene -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * [scene_scale $scene]}]
    }
}
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-02
}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Routing layers and parasitics
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Every net keeps its extracted parasitics until the repair changes it, and
# then gets the placement estimate
est::set_parasitics_src placement

set timing_before [timing_summary]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set record [record_cells $block]

# Hold endpoints that fail on the extraction, timed before anything changes
set extracted_hold_misses {}
foreach scene $scenes {
    sta::set_cmd_scene [sta::find_scene $scene]
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        set pin [get_property $end endpoint]
        if {![sta::Pin_is_top_level_port $pin]} {
            lappend extracted_hold_misses [get_full_name $pin]
        }
    }
}
sta::set_cmd_scene [sta::find_scene slow]
set extracted_hold_misses [lsort -unique $extracted_hold_misses]
puts "ECO: [llength $extracted_hold_misses] hold endpoints fail on the extraction"

# On run C the ECO left two trunk nets open at their buffer pins, although
# no trunk cell had changed, so the trunk is held out of the repair
set_dont_touch [get_cells clock_trunk_*]
set_dont_touch [get_nets clock_trunk_net_*]

# The global router follows every change from here on, so that only the
# nets that the repair touches get new guides
global_route -start_incremental

# -----------------------------------------------------------------------------
# Drivers of detoured nets
# -----------------------------------------------------------------------------

# A net whose cells stand on both sides of a macro row beside the column is
# routed round the row through the column. On run E2, _118341_, a
# sg13g2_nand2_2, drove 688 um of wire to a load 187 um away, 0.62 ns of the
# worst path. The repair times every net that it touches as a straight
# wire, so it upsized such a gate, counted the path as met, and the
# extraction found the detour again (-0.32 ns, then -0.39 ns). Each such net
# on a setup path close to failing therefore gets a strong buffer beside its
# driver first, chosen on the extracted wire, before any net is estimated.
source [file dirname [info script]]/../../scripts/route_detour.tcl

proc buffer_detoured_drivers {block} {
    global eco_detour_slack eco_detour_ratio eco_detour_length eco_detour_buffer eco_detour_strong
    set dbu [$block getDbUnitsPerMicron]
    set done [dict create]
    set count 0
    set ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $eco_detour_slack]
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {![sta::Pin_is_driver $pin] || [sta::Pin_is_top_level_port $pin]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $done [$net getName]] || [$net getWire] eq "NULL"} {
                continue
            }
            dict set done [$net getName] 1
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] in $eco_detour_strong || [$driver isBlock]} {
                continue
            }
            set pin_box [half_perimeter $net]
            set length  [length_sum [wire_lengths [$net getWire]]]
            if {$pin_box <= 0 || $length < $eco_detour_length * $dbu
                || $length < $eco_detour_ratio * $pin_box} {
                continue
            }
            set loads {}
            foreach load [$net getITerms] {
                if {[$load getIoType] eq "INPUT"} {
                    lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                }
            }
            if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell $eco_detour_buffer -net [get_full_name [get_nets [$net getName]]] \
                -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name detour_buffer_$count -net_name detour_buffer_${count}_net
            puts [format "Detour: %s drives %.0f um routed, pin box %.0f um, slack %.3f ns: detour_buffer_%d" \
                      [$net getName] [expr {$length / double($dbu)}] [expr {$pin_box / double($dbu)}] \
                      [get_property $end slack] $count]
            incr count
        }
    }
    return $count
}

puts "ECO: [buffer_detoured_drivers $block] detoured nets get a buffer at their driver"

# -----------------------------------------------------------------------------
# Buffers far from their driver and loads
# -----------------------------------------------------------------------------

# On run H4's routed database the worst path at 6.90 ns ran from the nand4_1
# _194828_ through 389 um of wire to the buffer place16906, and back through
# 339 um to its only load, 49 um from the nand4_1: 1.44 ns in the nand4_1
# alone. The buffer had stood there since placement. The first ECO round
# upsized it, which loaded the nand4_1 more, and the extraction read the
# path 0.12 ns worse. Such a buffer is moved to the middle of its driver's
# and loads' pins before any repair, and both of its nets are rerouted.
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [expr {$found ? [list $x $y] : {}}]
}

proc port_point {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_stray_buffers {block} {
    global eco_detour_slack eco_stray_distance eco_stray_ratio
    set dbu   [$block getDbUnitsPerMicron]
    set done  [dict create]
    set count 0
    set ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $eco_detour_slack]
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {![sta::Pin_is_driver $pin] || [sta::Pin_is_top_level_port $pin]} {
                continue
            }
            set iterm  [sta::sta_to_db_pin $pin]
            set buffer [$iterm getInst]
            set name   [$buffer getName]
            if {[dict exists $done $name]} {
                continue
            }
            dict set done $name 1
            set master [[$buffer getMaster] getName]
            if {![string match sg13g2_buf_* $master] || [$buffer getPlacementStatus] ne "PLACED"
                || [$buffer isDoNotTouch]} {
                continue
            }
            set in_net  [[$buffer findITerm A] getNet]
            set out_net [$iterm getNet]
            if {$in_net eq "NULL" || $out_net eq "NULL" || [$in_net getWire] eq "NULL" || [$out_net getWire] eq "NULL"
                || [$in_net getSigType] ne "SIGNAL" || [$out_net getSigType] ne "SIGNAL"} {
                continue
            }

            # The box of the driver of its input and of every load of its output
            set points {}
            foreach other [$in_net getITerms] {
                if {[$other getIoType] eq "OUTPUT"} {
                    lappend points [pin_point $other]
                }
            }
            foreach bterm [$in_net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    lappend points [port_point $bterm]
                }
            }
            set drivers [llength $points]
            foreach other [$out_net getITerms] {
                if {[$other getIoType] eq "INPUT"} {
                    lappend points [pin_point $other]
                }
            }
            foreach bterm [$out_net getBTerms] {
                lappend points [port_point $bterm]
            }
            set points [lsearch -all -inline -not -exact $points {}]
            if {$drivers != 1 || [llength $points] < 2} {
                continue
            }
            set xs [lmap xy $points {lindex $xy 0}]
            set ys [lmap xy $points {lindex $xy 1}]
            set x0 [tcl::mathfunc::min {*}$xs]
            set x1 [tcl::mathfunc::max {*}$xs]
            set y0 [tcl::mathfunc::min {*}$ys]
            set y1 [tcl::mathfunc::max {*}$ys]
            lassign [pin_point $iterm] bx by
            set outside [expr {max($x0 - $bx, 0, $bx - $x1) + max($y0 - $by, 0, $by - $y1)}]
            set box     [expr {$x1 - $x0 + $y1 - $y0}]
            set routed  [expr {[length_sum [wire_lengths [$in_net getWire]]] + [length_sum [wire_lengths [$out_net getWire]]]}]
            if {$outside < $eco_stray_distance * $dbu || $routed < $eco_stray_ratio * $box} {
                continue
            }

            # The middle of the pins, which the legalization later puts on a
            # free site of the buffer's own fence
            set mx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set my [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            set group [$buffer getGroup]
            if {$group ne "NULL"} {
                set inside 0
                foreach region_box [[$group getRegion] getBoundaries] {
                    if {$mx >= [$region_box xMin] && $mx < [$region_box xMax]
                        && $my >= [$region_box yMin] && $my < [$region_box yMax]} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    puts [format "Stray buffer %s (%s) left in place: the middle of its pins lies outside its fence" $name $master]
                    continue
                }
            }
            set cell [[$buffer getMaster] getWidth]
            $buffer setLocation [expr {$mx - $cell / 2}] [expr {$my - [[$buffer getMaster] getHeight] / 2}]
            puts [format "Stray buffer %s (%s): %.0f um outside the box of its pins (%.0f um), nets routed %.0f um, slack %.3f ns: moved %.0f um" \
                      $name $master [expr {$outside / double($dbu)}] [expr {$box / double($dbu)}] \
                      [expr {$routed / double($dbu)}] [get_property $end slack] \
                      [expr {(abs($mx - $bx) + abs($my - $by)) / double($dbu)}]]
            incr count
        }
    }
    return $count
}

puts "ECO: [move_stray_buffers $block] buffers far from their pins moved between them"

# Constant nets under case analysis are skipped by the design repair, so
# both mode pins are freed in both modes while it runs, and the reset
# bypass and the pins' own nets get repaired as well
set mode_pins [get_ports {scan_en test_mode}]
set case_values {}
foreach scene {slow scan_slow} {
    sta::set_cmd_scene [sta::find_scene $scene]
    foreach port $mode_pins {
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value in {0 1}} {
            lappend case_values $scene $port $value
        }
    }
    unset_case_analysis $mode_pins
}

# The design repair buffers a long net as if its wire ran straight between
# the pins, while a net that crosses a macro row is routed round it at two
# to four times that length. It therefore takes twice the fitted wire RC.
# The timing repair and the checks go back to the fitted value, because the
# doubled resistance quadruples the delay of a long straight wire and made
# the scan inputs look repaired on run D while sign-off still found them
# 2.27 ns short of hold. With the platform's own wire RC, 4.7 times the
# extracted resistance, the estimate of the changed reset nets failed the
# shift mode's reset bound on run E2 where the extraction met it.
set wire_resistance  4.4E-04
set wire_capacitance 1.79E-04
proc set_signal_wire_rc {factor} {
    foreach scene $::scenes {
        set_wire_rc -corner $scene -signal -resistance [expr {$factor * $::wire_resistance}] \
            -capacitance [expr {$factor * $::wire_capacitance * [scene_scale $scene]}]
    }
}
# The design repair also splits every net over the Liberty fanout limit of
# 8, which the sign-off does not count that way, and on run H6 its fanout
# buffers on a grid read register's net cost 0.06 ns (sg13g2_buf_1 at
# 117 fF) and then 0.05 ns of setup on the extraction, where the estimate
# had met it. A split adds a buffer stage of 0.2 to 0.4 ns at slow to every
# path through the net, so from the second round on (ECO_FANOUT_HOLD) a net
# with more than 8 loads on a setup path within 0.5 ns of failing is held
# out of the design repair. The weakest buffer is kept out of it in every
# round.
set eco_fanout_slack 0.5
set fanout_held {}
set fanout_ends {}
if {[info exists ::env(ECO_FANOUT_HOLD)]} {
    set fanout_ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                         -slack_max $eco_fanout_slack]
}
foreach end $fanout_ends {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {![sta::Pin_is_driver $pin] || [sta::Pin_is_top_level_port $pin]} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$loads > 8 && [lsearch -exact $fanout_held $net] < 0} {
            $net setDoNotTouch 1
            lappend fanout_held $net
            puts "ECO: [$net getName] ($loads loads) on a path of [format %.3f [get_property $end slack]] ns held out of the design repair"
        }
    }
}
set_signal_wire_rc 2
set_dont_use sg13g2_buf_1
repair_design
unset_dont_use sg13g2_buf_1
set_signal_wire_rc 1

# A held net keeps all its loads, so from the third round on
# (ECO_FANOUT_SIZE) a buffer that drives one is sized up to sg13g2_buf_8,
# which also shortens the near-failing path. On run H6 the held net22122
# had ten loads behind an sg13g2_buf_2 on a path at +0.22 ns.
foreach net $fanout_held {
    $net setDoNotTouch 0
    if {![info exists ::env(ECO_FANOUT_SIZE)]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> drive] && $drive < 8 && ![$driver isDoNotTouch]} {
            $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
            puts "ECO: [$driver getName] on [$net getName] sized from $master to sg13g2_buf_8"
        }
    }
}

# In the last round (ECO_HOLD_DELAYS), an inverter or buffer that drives a
# pin still over its slew limit is sized up to four times its drive, at most
# 8. On run H6 the design repair left core.detect.grid_bank1.macro/A_DIN[45]
# at 0.6164 ns (limit 0.5952 ns) behind an sg13g2_inv_1 through three
# rounds, with nothing inserted.
if {[info exists ::env(ECO_HOLD_DELAYS)]} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set slew_report [sta::redirect_string_end]
    set sized {}
    foreach line [split $slew_report \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[lsearch -exact $sized $driver] >= 0 || [$driver isDoNotTouch]
                || ![regexp {^sg13g2_(inv|buf)_([0-9]+)$} $master -> kind drive] || $drive >= 8} {
                continue
            }
            set stronger sg13g2_${kind}_[expr {min(4 * $drive, 8)}]
            $driver swapMaster [[ord::get_db] findMaster $stronger]
            lappend sized $driver
            puts "ECO: [$driver getName] sized from $master to $stronger for the slew at $name"
        }
    }
}
estimate_nets [changed_nets $block $record]

foreach {scene port value} $case_values {
    sta::set_cmd_scene [sta::find_scene $scene]
    set_case_analysis $value $port
}
sta::set_cmd_scene [sta::find_scene slow]

# Removing a buffer merges the global routes of two nets, which the
# incremental router refuses on this database (GRT-0703), so the setup
# repair keeps every buffer
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose

# Buffer removal trips the incremental router here, so chains that the
# repair strings are only counted
source [file dirname [info script]]/buffer_chains.tcl
lassign [find_buffer_chains 3] eco_chains eco_chain_buffers
puts "Buffer chains of 3 or more after the setup repair: $eco_chains, [llength $eco_chain_buffers] buffers past their first"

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
            if {$slack >= $eco_scan_hold_margin} {
                break
            }
            insert_buffer -buffer_cell $delay_master -net [get_full_name [get_nets -of_objects $pin]] \
                -load_pins $pin -location [lmap value [[$load getInst] getLocation] {expr {$value / double($dbu)}}] \
                -buffer_name scan_delay_$delay_count -net_name scan_delay_${delay_count}_net
            incr delay_count
        }
        puts [format "Scan input %-12s %s: hold slack %.3f ns after %d delay cells" $port [get_full_name $pin] $slack $step]
    }
}

source [file dirname [info script]]/macro_hold.tcl
repair_macro_input_hold $eco_hold_margin $delay_master 8 macro_hold_$::env(ECO)
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# The hold repair puts its delay cell at a net's driver, so a net that leads
# both to an SRAM input and to the endpoint that needed the delay gives the
# SRAM the delay too (review V10). On run H6 three cells on the write data of
# capture_buffer0, for the scan path, also delayed its data inputs. The loads
# of a delay cell that lead to an SRAM input through buffers are moved back
# to the delay cell's input, where the SRAM's own input delays serve them.
proc reaches_macro {inst depth} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set master [[$load getInst] getMaster]
            if {[$master isBlock]} {
                return 1
            }
            if {$depth < 8 && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
                && [reaches_macro [$load getInst] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}
set unshared 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        continue
    }
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
        continue
    }
    set to_macro {}
    set to_logic 0
    foreach load [$out_net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set master [[$load getInst] getMaster]
        if {[string match sg13g2_antenna* [$master getName]]} {
            continue
        }
        if {[$master isBlock] || ([regexp {^sg13g2_(buf|dlygate)} [$master getName]] && [reaches_macro [$load getInst] 1])} {
            lappend to_macro $load
        } else {
            set to_logic 1
        }
    }
    if {$to_logic && [llength $to_macro] > 0} {
        foreach load $to_macro {
            $load disconnect
            $load connect $in_net
        }
        incr unshared
        puts "ECO: [$inst getName] no longer delays [llength $to_macro] loads towards an SRAM input"
    }
}
puts "ECO: $unshared delay cells no longer shared with an SRAM input"

# Runs F1 and F2 read +0.020 ns after the hold repair of their second and
# third rounds at an endpoint that the extraction then found 0.007 ns short,
# with no cell added in front of it. In the last round (ECO_HOLD_DELAYS), an
# endpoint that failed on the extraction and whose net the repair left
# alone therefore gets one delay cell in front of it, where its setup slack
# can take the cell's delay.
set eco_delay_setup_room 1.0
set changed_before_delay [changed_nets $block $record]
if {![info exists ::env(ECO_HOLD_DELAYS)]} {
    set extracted_hold_misses {}
}
foreach name $extracted_hold_misses {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    if {[dict exists $changed_before_delay [get_full_name $net]]} {
        continue
    }
    set setup_paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $setup_paths] > 0 && [get_property [lindex $setup_paths 0] slack] < $eco_delay_setup_room} {
        puts [format "Hold on the extraction: %s left, setup slack %.3f ns" $name \
                  [get_property [lindex $setup_paths 0] slack]]
        continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    insert_buffer -buffer_cell $delay_master -net [get_full_name $net] -load_pins $pin \
        -location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}] \
        -buffer_name hold_delay_$delay_count -net_name hold_delay_${delay_count}_net
    incr delay_count
    puts [format "Hold on the extraction: %s gets a delay cell, now %.3f ns on the estimate" $name \
              [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]]
}
global_connect

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

# The router may move the trunk's wires, and antenna repair must then be
# free to put a diode on it
unset_dont_touch [get_cells clock_trunk_*]
unset_dont_touch [get_nets clock_trunk_net_*]

# Only new and changed cells may move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $record $name]
        && [dict get $record $name] eq [signature $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
join_fences $block eco
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Timing before rerouting
# -----------------------------------------------------------------------------

# The estimate times a changed net as a straight wire and can disagree with
# the extraction either way, so it is only printed. The round is judged on
# the sign-off's extraction of its database after the reroute.
set slack_tolerance 0.001

set changed_nets [changed_nets $block $record]
estimate_nets $changed_nets
puts "ECO: [llength [changed_cells $block $record]] cells and [dict size $changed_nets] nets changed"

set losses [timing_losses $timing_before [timing_summary] $slack_tolerance]
foreach loss $losses {
    puts "ECO estimate before the reroute: $loss"
}

# -----------------------------------------------------------------------------
# Reroute
# -----------------------------------------------------------------------------

# Nets under a non-default rule are routed afresh as well. The detailed
# router otherwise moves their wires round the new routes, and left nine of
# them open on run D.
set rerouted $changed_nets
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set rerouted [$net getName] $net
    }
}
puts "ECO: [destroy_wires $rerouted] nets rerouted"

global_route -end_incremental

# The detailed router routes the nets without wires and keeps the others,
# apart from a few hundred neighbours that it rips up to clear a violation
set route_arguments [list -output_drc $::env(OUT_DIR)/$::env(ECO)_drc.rpt -verbose 1]
set route_attempts  3
detailed_route_retry $block $route_arguments $route_attempts

# Rerouted long nets can break the antenna rules again
for {set round 0} {$round < $antenna_route_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    global_connect
    detailed_route_retry $block $route_arguments $route_attempts
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The diodes change the nets they join, so the estimate is taken again
estimate_nets [changed_nets $block $record]
set losses [timing_losses $timing_before [timing_summary] $slack_tolerance]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set antennas   [check_antennas -report_file $::env(OUT_DIR)/$::env(ECO)_antenna.rpt]
set violations [drt::detailed_route_num_drvs]
puts "Router violations: $violations, antenna violations: $antennas"

write_db $::env(OUT_DIR)/$::env(ECO).odb

foreach loss $losses {
    puts "ECO estimate after the reroute: $loss"
}
if {$violations > 0} {
    error "the ECO route left $violations violations, see $::env(OUT_DIR)/$::env(ECO)_drc.rpt"
}
if {$antennas > 0} {
    error "$antennas nets break the antenna rules after the ECO, see $::env(OUT_DIR)/$::env(ECO)_antenna.rpt"
}
if {![design_is_routed -verbose]} {
    error "some nets are not routed after the ECO"
}
