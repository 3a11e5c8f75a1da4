# =============================================================================
# eco_metal_route.tcl
# Route of the changed nets with every other wire held
# =============================================================================

source [file dirname [info script]]/../settings.tcl

set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

# The session starts from the DEF. Started from the database, the router
# stopped with a segmentation fault as it wrote the access points back.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros {
    read_lef $sram_views/lef/$macro.lef
}
read_def $::env(DEF)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]

set changed [dict create]
set file [open $::env(NETS)]
while {[gets $file name] >= 0} {
    dict set changed $name 1
}
close $file

# -----------------------------------------------------------------------------
# Held wires
# -----------------------------------------------------------------------------

# The detailed router rips up neighbours of a new route, the clock trunk
# among them, whatever their wire type or dont-touch flag. Every other
# routed net is therefore made special, with each of its shapes as a
# special wire, which the routers take as fixed metal of that net. Its
# stored guides go too, or the detailed router stops on them (DRT-0218).

# The router's patches (RECT in the DEF) cannot be read through the Tcl
# wire decoder, so they are taken from the DEF written with the database
set patches [dict create]
set file [open $::env(DEF)]
set section {}
while {[gets $file line] >= 0} {
    if {[regexp {^(NETS|END NETS)} $line - section]} {
        continue
    }
    if {$section ne "NETS"} {
        continue
    }
    if {[regexp {^\s*- (\S+)} $line - name]} {
        regsub -all {\\(.)} $name {\1} net_name
        continue
    }
    set number {(-?\d+)}
    if {[regexp "(\\S+)(?: TAPER)? \\( $number $number \\) RECT \\( $number $number $number $number \\)" $line \
             - layer x y dx0 dy0 dx1 dy1]} {
        dict lappend patches $net_name [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] \
                                            [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
}
close $file

set tech   [[ord::get_db] getTech]
set held   0
set shapes 0

# Wire decoder opcodes. The wire path iterator stopped with a segmentation
# fault on a clock net, so the shapes are rebuilt from the decoder.
set path_codes {0 1 2}
set point_codes {4 5}
set via_codes {6 7}
set rule_code 11
set end_code 12

# A wire segment as a rectangle, each end extended by its own value
proc segment_box {swire layer width from to} {
    lassign $from x0 y0 extension0
    lassign $to   x1 y1 extension1
    set half [expr {$width / 2}]
    if {$y0 == $y1} {
        if {$x0 > $x1} {
            lassign [list $x1 $x0 $extension1 $extension0] x0 x1 extension0 extension1
        }
        odb::dbSBox_create $swire $layer [expr {$x0 - $extension0}] [expr {$y0 - $half}] \
            [expr {$x1 + $extension1}] [expr {$y0 + $half}] NONE
    } else {
        if {$y0 > $y1} {
            lassign [list $y1 $y0 $extension1 $extension0] y0 y1 extension0 extension1
        }
        odb::dbSBox_create $swire $layer [expr {$x0 - $half}] [expr {$y0 - $extension0}] \
            [expr {$x0 + $half}] [expr {$y1 + $extension1}] NONE
    }
}

# With RELEASE set, a net whose wire passes within RELEASE um of a cell on
# a changed net is routed again as well, so that the router can clear the
# pins that it covers
set release_boxes {}
if {[info exists ::env(RELEASE)]} {
    set margin [expr {round($::env(RELEASE) * [$block getDbUnitsPerMicron])}]
    dict for {name -} $changed {
        foreach iterm [[$block findNet $name] getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend release_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
}

# RELEASE_NETS names a file of held nets that a route before this one left
# in a violation with a changed net. They are routed again as well.
set release_names [dict create]
if {[info exists ::env(RELEASE_NETS)] && [file exists $::env(RELEASE_NETS)]} {
    set file [open $::env(RELEASE_NETS)]
    foreach name [split [string trim [read $file]] \n] {
        if {$name ne ""} {
            dict set release_names $name 1
        }
    }
    close $file
}

proc near_release {swire boxes} {
    foreach sbox [$swire getWires] {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
                return 1
            }
        }
    }
    return 0
}

set released {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $decoder begin $wire
    set previous {}
    set rule NULL
    while {[set code [$decoder next]] != $end_code} {
        if {$code in $path_codes} {
            set previous {}
            set rule NULL
        } elseif {$code == $rule_code} {
            set rule [$decoder getRule]
        } elseif {$code in $point_codes} {
            set layer [$decoder getLayer]
            set width [expr {$rule ne "NULL" ? [$rule getWidth] : [$layer getWidth]}]
            set point [expr {$code == 5 ? [$decoder getPoint_ext] : [$decoder getPoint]}]
            if {$previous ne {} && [lrange $previous 0 1] ne [lrange $point 0 1]} {
                set ends {}
                foreach end [list $previous $point] {
                    lappend ends [list {*}[lrange $end 0 1] [expr {[llength $end] == 3 ? [lindex $end 2] : $width / 2}]]
                }
                segment_box $swire $layer $width {*}$ends
                incr shapes
            }
            set previous $point
        } elseif {$code in $via_codes} {
            set via [expr {$code == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
            odb::dbSBox_create $swire $via [lindex $previous 0] [lindex $previous 1] NONE
            set previous [lrange $previous 0 1]
            incr shapes
        }
    }
    if {[dict exists $patches [$net getName]]} {
        foreach patch [dict get $patches [$net getName]] {
            lassign $patch layer_name x0 y0 x1 y1
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} {
                error "eco_metal_route: patch of [$net getName] on unknown layer $layer_name"
            }
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net clearGuides
    if {[$net getNonDefaultRule] eq "NULL" && ([dict exists $release_names [$net getName]] ||
        ([llength $release_boxes] > 0 && [near_release $swire $release_boxes]))} {
        odb::dbSWire_destroy $swire
        lappend released [$net getName]
        continue
    }
    $net setSpecial
    incr held
}
foreach name $released {
    dict set changed $name 1
}
if {[info exists ::env(RELEASE)] || [dict size $release_names] > 0} {
    puts "Released: [llength $released] nets near the changed cells or named: $released"
}
puts "Held: $held nets, $shapes shapes as special wires"

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# The changed nets get new guides from their new pins
dict for {name -} $changed {
    [$block findNet $name] clearGuides
}

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

# Violations against held shapes cannot be cleared by moving them, and on
# the scratch base they stayed level from the third pass to the ninth, so
# the router stops after 16 passes instead of 64
detailed_route -output_drc $::env(OUT_DIR)/eco_metal_route_drc.rpt -droute_end_iter 16 -verbose 1
set violations [drt::detailed_route_num_drvs]

# No diode can be added in a metal-only change, so a routed net that breaks
# the antenna rules gets jumpers to a higher layer and is routed again. The
# held nets are special wiring, which the check does not count.
for {set round 0} {$round < 3 && $violations == 0 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -jumper_only
    detailed_route -output_drc $::env(OUT_DIR)/eco_metal_route_drc.rpt -droute_end_iter 16 -verbose 1
    set violations [drt::detailed_route_num_drvs]
}

# A long run that reaches the top signal layer only for a jog near its far
# end is joined to its driver only when that layer is made, so until then
# the gate collects the run's charge alone. On run H4's final database the
# new net into the irq register's data pin ran 296 um up Metal4 from the
# pin and jogged on Metal5 near the driver: cumulative ratio 268.7 against
# 200 at Metal4, and the jumpers mended nothing, since Metal5 runs the
# other way. The changed nets are then routed again with the top signal
# layer left out, so that every jog lies below the long runs and joins them
# to the driver before they are made.
if {$violations == 0 && [check_antennas] > 0} {
    set tech  [[ord::get_db] getTech]
    set level [[$tech findLayer $signal_layer_top] getRoutingLevel]
    set lower [[$tech findRoutingLayer [expr {$level - 1}]] getName]
    puts "Antenna violations left after the jumpers: the changed nets are routed again on $signal_layer_bottom to $lower"
    dict for {name -} $changed {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {$net ne "NULL"} {
            $net clearGuides
        }
    }
    set_routing_layers -signal $signal_layer_bottom-$lower
    global_route -verbose
    detailed_route -output_drc $::env(OUT_DIR)/eco_metal_route_drc.rpt -droute_end_iter 16 -verbose 1
    set violations [drt::detailed_route_num_drvs]
}

set routed 0
dict for {name -} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_metal_route: no net $name in the DEF"
    }
    if {[$net getWire] ne "NULL"} {
        incr routed
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco_metal_route: net $name is not routed"
    }
}
puts "Routed: $routed of [dict size $changed] changed nets, router violations: $violations"

set file [open $::env(OUT_DIR)/eco_metal_routed.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
write_def $::env(OUT_DIR)/eco_metal_route.def

if {$violations > 0} {
    error "the ECO route left $violations violations, see $::env(OUT_DIR)/eco_metal_route_drc.rpt"
}
