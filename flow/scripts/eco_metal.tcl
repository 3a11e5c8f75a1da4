# =============================================================================
# eco_metal.tcl
# Logic change on spare cells, metal and vias only
# =============================================================================

read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Farthest distance from the centre of the change to a spare that it uses
set spare_reach 300.0

# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------

set spares    {}
set endpoints {}
set file [open $::env(CHANGES)]
while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
        spare    { lappend spares [lrange $line 1 end] }
        endpoint { lappend endpoints [lrange $line 1 end] }
        default  { error "eco_metal: unknown line in $::env(CHANGES): $line" }
    }
}
close $file
puts "ECO: [llength $spares] spare gates, [llength $endpoints] endpoints"

# A net of the old netlist, found in the database by its driver. Synthesis
# names survive to the final database, and the flow's buffers stand on the
# load side, so the driver's own pin still carries the net.
proc database_net {block candidates} {
    foreach candidate $candidates {
        lassign $candidate name pin net_name
        if {$name eq "port"} {
            set bterm [$block findBTerm $pin]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                return [$bterm getNet]
            }
            continue
        }
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
    }
    foreach candidate $candidates {
        set net [$block findNet [lindex $candidate 2]]
        if {$net ne "NULL"} {
            puts "ECO: [lindex $candidate 0] is gone, net [lindex $candidate 2] found by name"
            return $net
        }
    }
    error "eco_metal: no net in the database for [join $candidates {, }]"
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Centre of the change
# -----------------------------------------------------------------------------

# The nets that the new gates read and the pins that they drive
set points {}
foreach spare $spares {
    foreach {pin source} [lindex $spare 3] {
        if {[lindex $source 0] eq "net"} {
            set net [database_net $block [lrange $source 1 end]]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend points [center [[$iterm getInst] getBBox]]
                }
            }
        }
    }
}
foreach endpoint $endpoints {
    lassign $endpoint name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_metal: no instance $name for endpoint $name/$pin"
    }
    lappend points [center [$inst getBBox]]
}
set sum_x 0
set sum_y 0
foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set center_x [expr {$sum_x / [llength $points]}]
set center_y [expr {$sum_y / [llength $points]}]
puts [format "ECO: centre of the change at %.1f %.1f um" [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]

# -----------------------------------------------------------------------------
# Free spares
# -----------------------------------------------------------------------------

# A spare is free while every input is on a tie net of its cluster and its
# output is open
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] - cluster function]} {
        continue
    }
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set open 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${cluster}_tie_* [$net getName]])} {
            set open 0
        }
    }
    if {$open} {
        lassign [center [$inst getBBox]] x y
        set distance [expr {hypot($x - $center_x, $y - $center_y) / $dbu}]
        dict lappend free $function [list $distance $inst]
    }
}
dict for {function list} $free {
    dict set free $function [lsort -real -index 0 $list]
}

# -----------------------------------------------------------------------------
# Spare selection
# -----------------------------------------------------------------------------

# Each new gate takes the free spare nearest the middle of its own pins: the
# drivers of the nets that it reads and the pins that it drives. Gates are
# taken from the endpoints backwards, so that a gate's loads are placed
# before it and the wire to an endpoint stays short. On run F2's database a
# gate chosen near the middle of the whole change drove 300 um to the
# endpoint and broke the antenna rule there.
set placed [dict create]
set used {}
foreach spare [lreverse $spares] {
    lassign $spare index function output inputs
    set points {}
    foreach {pin source} $inputs {
        if {[lindex $source 0] eq "net"} {
            foreach iterm [[database_net $block [lrange $source 1 end]] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend points [center [[$iterm getInst] getBBox]]
                }
            }
        }
    }
    foreach endpoint $endpoints {
        lassign $endpoint name pin source
        if {$source eq [list spare $index]} {
            lappend points [center [[$block findInst $name] getBBox]]
        }
    }
    foreach other $spares {
        foreach {pin source} [lindex $other 3] {
            if {$source eq [list spare $index] && [dict exists $placed [lindex $other 0]]} {
                lappend points [dict get $placed [lindex $other 0]]
            }
        }
    }
    set target_x 0.0
    set target_y 0.0
    foreach point $points {
        set target_x [expr {$target_x + [lindex $point 0] / double([llength $points])}]
        set target_y [expr {$target_y + [lindex $point 1] / double([llength $points])}]
    }

    set choice {}
    set best inf
    if {[dict exists $free $function]} {
        foreach candidate [dict get $free $function] {
            set inst [lindex $candidate 1]
            lassign [center [$inst getBBox]] x y
            set distance [expr {hypot($x - $target_x, $y - $target_y) / $dbu}]
            if {$inst ni $used && $distance < $best} {
                set best $distance
                set choice $inst
            }
        }
    }
    if {$choice eq {} || $best > $spare_reach} {
        error [format "eco_metal: no free spare %s within %.0f um of its pins at %.1f %.1f um" \
                   $function $spare_reach [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]]
    }
    lappend used $choice
    dict set placed $index [center [$choice getBBox]]
    puts [format "ECO: spare %d (%s, for %s) on %s, %.1f um from the middle of its pins" $index $function \
              [lindex $spare 4] [$choice getName] $best]
}
set used [lreverse $used]

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

set changed [dict create]
proc mark {net} {
    global changed
    if {$net ne "NULL"} {
        dict set changed [$net getName] $net
    }
}

# Dont-touch spares and tie nets refuse every connection change, so it is
# lifted while the pins move and set again after
foreach inst $used {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

# Outputs first, so that a spare reading another spare finds its net
set outputs {}
foreach spare $spares inst $used {
    set pin [lindex $spare 2]
    set name [$inst getName]_out
    if {[$block findNet $name] ne "NULL"} {
        error "eco_metal: net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    [$inst findITerm $pin] connect $net
    lappend outputs $net
    mark $net
}

proc source_net {block source inst outputs} {
    switch [lindex $source 0] {
        net   { return [database_net $block [lrange $source 1 end]] }
        spare { return [lindex $outputs [lindex $source 1]] }
        const {
            if {[lindex $source 1] == 0} {
                return {}
            }
            regexp {^spare_(\d+)_} [$inst getName] - cluster
            set high [$block findInst spare_${cluster}_tiehi_0]
            if {$high eq "NULL"} {
                error "eco_metal: a constant 1 needs a tie-high cell, and cluster $cluster has none"
            }
            set iterm [$high findITerm L_HI]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block spare_${cluster}_high]
            }
            return [$iterm getNet]
        }
    }
    error "eco_metal: unknown source $source"
}

# Inputs leave their tie, except those that stay low
foreach spare $spares inst $used {
    foreach {pin source} [lindex $spare 3] {
        set net [source_net $block $source $inst $outputs]
        if {$net eq {}} {
            continue
        }
        set iterm [$inst findITerm $pin]
        mark [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        mark $net
    }
}

# Endpoints move onto the new logic. The gates that drove them stay in
# place, unread.
foreach endpoint $endpoints {
    lassign $endpoint name pin source
    set iterm [[$block findInst $name] findITerm $pin]
    set net [source_net $block $source [lindex $used 0] $outputs]
    puts "ECO: $name/$pin moves from [[$iterm getNet] getName] to [$net getName]"
    mark [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    mark $net
}

foreach inst $used {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------

# Each changed net loses its wires, and the route stage routes it again
set names [lsort [dict keys $changed]]
set file [open $::env(OUT_DIR)/eco_metal_nets.txt w]
foreach name $names {
    set net [dict get $changed $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    puts [format "ECO: net %-40s %3d pins, %s" $name $pins [expr {[$net getWire] eq "NULL" ? "new" : "rerouted"}]]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $file $name
}
close $file
puts "ECO: [llength $names] nets to route"

write_db  $::env(OUT_DIR)/eco_metal_edit.odb
write_def $::env(OUT_DIR)/eco_metal_edit.def
