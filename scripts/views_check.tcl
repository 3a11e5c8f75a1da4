# =============================================================================
# views_check.tcl
# One view of the hand-off read back in OpenROAD
# =============================================================================

set step $::env(STEP)
set work $::env(WORK)

proc fail {message} {
    global step
    puts "VIEWS CHECK FAIL $step: $message"
    exit 1
}

proc readable {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "cannot read $path"
    }
    return $path
}

proc write_list {name lines} {
    global work
    set file [open $work/$name w]
    foreach line [lsort $lines] {
        puts $file $line
    }
    close $file
}

# Port lists hold one "name direction" line a signal and one name a supply
proc port_lists {view signals supplies} {
    write_list $view.signals $signals
    write_list $view.supplies $supplies
    puts "$view: [llength $signals] signals, [llength $supplies] supplies"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Cell views for a netlist. Liberty is read only where the step times or
# annotates the netlist.
proc read_cells {with_liberty} {
    global platform sram macros
    read_lef [readable $platform/lef/sg13g2_tech.lef]
    read_lef [readable $platform/lef/sg13g2_stdcell.lef]
    read_lef [readable $platform/lef/sg13g2_io.lef]
    read_lef [readable $platform/lef/bondpad_70x70.lef]
    foreach macro $macros {
        read_lef [readable $sram/lef/$macro.lef]
    }
    if {$with_liberty} {
        read_liberty [readable $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
        read_liberty [readable $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
        foreach macro $macros {
            read_liberty [readable $sram/lib/${macro}_slow_1p08V_125C.lib]
        }
    }
}

proc read_netlist {netlist} {
    read_verilog [readable $netlist]
    if {[catch {link_design teesta_acq} message]} {
        fail "link_design: $message"
    }
}

proc netlist_ports {view} {
    set signals {}
    set supplies {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction eq "bidirect"} {
            lappend supplies $name
        } else {
            lappend signals "$name $direction"
        }
    }
    port_lists $view $signals $supplies
}

proc um {value} {
    return [format "%.3f" [expr {$value / 1000.0}]]
}

proc same {value expected} {
    return [expr {abs($value - $expected) < 1e-4}]
}

if {$step ni {database lef liberty netlist supply_netlist sdc source_sdc}} {
    fail "unknown step"
}

# -----------------------------------------------------------------------------
# Database, the reference for every view
# -----------------------------------------------------------------------------

if {$step eq "database"} {
    read_db [readable $::env(DATABASE)]
    set block [ord::get_db_block]
    set signals {}
    set supplies {}
    set pins {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend supplies $name
        } else {
            lappend signals "$name [string tolower [$bterm getIoType]]"
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins "$name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
            }
        }
    }
    port_lists database $signals $supplies
    write_list database.pins $pins
    set die [$block getDieArea]
    write_list database.size [list "[um [$die dx]] [um [$die dy]]"]
    write_list database.instances [llength [$block getInsts]]
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

if {$step eq "lef"} {
    read_lef -tech [readable $platform/lef/sg13g2_tech.lef]
    read_lef -library [readable $::env(LEF)]
    set master [[ord::get_db] findMaster teesta_acq]
    if {$master eq "NULL"} {
        fail "no macro teesta_acq in $::env(LEF)"
    }
    set signals {}
    set supplies {}
    set pins {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies $name
        } else {
            lappend signals "$name [string tolower [$mterm getIoType]]"
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pins "$name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
            }
        }
    }
    port_lists lef $signals $supplies
    write_list lef.pins $pins
    write_list lef.size [list "[um [$master getWidth]] [um [$master getHeight]]"]
    set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    if {[llength $layers] == 0} {
        fail "no obstructions in $::env(LEF)"
    }
    puts "lef: obstructions on $layers"
}

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------

if {$step eq "liberty"} {
    set library $::env(LIBERTY)
    set name [file rootname [file tail $library]]
    if {[catch {read_liberty [readable $library]} message]} {
        fail "read_liberty $library: $message"
    }
    set cell [get_lib_cells -quiet $name/teesta_acq]
    if {[llength $cell] != 1} {
        fail "no cell teesta_acq in library $name"
    }

    # Buses are listed with their bits, and only the bits are kept
    set pins [get_lib_pins -of_objects $cell]
    set names [lmap pin $pins {get_property $pin name}]
    set signals {}
    foreach pin $pins {
        set pin_name [get_property $pin name]
        if {[lsearch -glob $names "$pin_name\\\[*"] >= 0} {
            continue
        }
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            fail "$name pin $pin_name has direction $direction"
        }
        lappend signals "$pin_name $direction"
    }

    # Supply pins are not ports of the timer, so they are taken from the text
    # of the model
    set source [open $library]
    set text [read $source]
    close $source
    set supplies [lmap {match pin} [regexp -all -inline {pg_pin\(\"([^\"]+)\"\)} $text] {set pin}]
    port_lists liberty.$name $signals $supplies

    # Corner of the model
    if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
        fail "no nom_voltage in $library"
    }
    if {![same $voltage $::env(EXPECT_VOLTAGE)]} {
        fail "$name is characterized at $voltage V, not $::env(EXPECT_VOLTAGE) V"
    }

    # The clock's insertion shows whether the model carries its own corner's
    # delays, so it is kept for the comparison across corners
    set start [string first {pin("clk")} $text]
    set arc [string first max_clock_tree_path $text $start]
    set next [string first "pin(" $text [expr {$start + 1}]]
    if {$start < 0 || $arc < 0 || ($next >= 0 && $arc > $next)
            || ![regexp -start $arc {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
        fail "no max_clock_tree_path on clk in $library"
    }
    write_list liberty.$name.insertion [list $insertion]
    puts "liberty.$name: $voltage V, clk insertion $insertion ns"
}

# -----------------------------------------------------------------------------
# Netlist without supplies, with its parasitics
# -----------------------------------------------------------------------------

if {$step eq "netlist"} {
    read_cells 1
    read_netlist $::env(NETLIST)
    netlist_ports netlist

    # A driver may lack parasitics only where its net has no wire: a top
    # port, an output pad on its port net, or a pin that drives nothing
    foreach spef $::env(SPEF) {
        set divider [lindex [exec grep -m1 {^\*DIVIDER} [readable $spef]] 1]
        if {$divider eq ""} {
            fail "no divider in $spef"
        }
        sta::set_path_divider $divider
        if {[catch {read_spef $spef} message]} {
            fail "read_spef $spef: $message"
        }
        sta::set_path_divider /

        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set listing [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $listing -> count]} {
            fail "cannot read the annotation report of $spef"
        }
        set unexplained {}
        foreach line [lrange [split $listing \n] 1 end] {
            if {[regexp {^Found (\d+) partially unannotated} $line -> partial]} {
                if {$partial != 0} {
                    fail "$partial drivers partially annotated from $spef"
                }
                continue
            }
            if {![regexp {^ (\S+)$} $line -> driver]} {
                if {[string trim $line] ne ""} {
                    fail "unread line in the annotation report: $line"
                }
                continue
            }
            if {[llength [get_ports -quiet $driver]] == 1} {
                continue
            }
            set pin [get_pins -quiet $driver]
            if {[llength $pin] != 1} {
                fail "cannot find the unannotated driver $driver"
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} {
                continue
            }
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set ports [get_ports -quiet -of_objects $net]
            if {[llength $loads] > 0 && [llength $ports] == 0} {
                lappend unexplained $driver
            }
        }
        if {[llength $unexplained] > 0} {
            fail "[llength $unexplained] loaded drivers without parasitics from $spef, first [lindex $unexplained 0]"
        }
        puts "parasitics [file tail $spef]: $count drivers without parasitics, each on a port net or driving nothing"
    }
}

# -----------------------------------------------------------------------------
# Netlist with supplies, every instance of the database
# -----------------------------------------------------------------------------

if {$step eq "supply_netlist"} {
    read_cells 0
    read_netlist $::env(NETLIST)
    netlist_ports supply_netlist
    write_list supply_netlist.instances [llength [[ord::get_db_block] getInsts]]
}

# -----------------------------------------------------------------------------
# Constraints of one grade and mode on the netlist
# -----------------------------------------------------------------------------

# The hand-off SDC is read without the core period in the environment. The
# project's SDC is read with the grade's period for the comparison, and
# both are written back by the timer.
if {$step in {sdc source_sdc}} {
    set has_period [info exists ::env(CORE_PERIOD_NS)]
    if {$step eq "sdc" && $has_period} {
        fail "CORE_PERIOD_NS is set in the session"
    }
    if {$step eq "source_sdc" && !$has_period} {
        fail "CORE_PERIOD_NS is not set for $::env(SDC)"
    }
    read_cells 1
    read_netlist $::env(NETLIST)
    if {[catch {read_sdc [readable $::env(SDC)]} message]} {
        fail "read_sdc: $message"
    }
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    if {[llength $clocks] == 0} {
        fail "no clock in $::env(SDC)"
    }
    write_sdc $::env(WRITTEN)
    if {$has_period} {
        puts "sdc $::env(SDC) at $::env(CORE_PERIOD_NS) ns: clocks $clocks"
    } else {
        puts "sdc [file tail $::env(SDC)]: clocks $clocks"
    }
}

if {$step eq "sdc"} {
    set name [file tail $::env(SDC)]
    set period [get_property [get_clocks clk] period]
    if {![same $period $::env(CLOCK_PERIOD)]} {
        fail "$name gives clk [format %.3f $period] ns, not $::env(CLOCK_PERIOD) ns"
    }

    # Each bound is the grade's core period, but for the chip-select bound of
    # the functional mode, which also holds the SPI board budget
    set source [open $::env(WRITTEN)]
    set text [string map [list "\\\n" " "] [read $source]]
    close $source
    set select {}
    set others 0
    foreach line [split $text \n] {
        if {![string match "set_max_delay *" $line]} {
            continue
        }
        if {![regexp {\s([0-9.]+)\s*$} $line -> bound]} {
            fail "unread bound: $line"
        }
        if {[string first {-from [get_ports {spi_cs_n}]} $line] >= 0} {
            lappend select $bound
        } elseif {![same $bound $::env(CORE_PERIOD)]} {
            fail "$name bounds a path at $bound ns, not at the core period of $::env(CORE_PERIOD) ns: $line"
        } else {
            incr others
        }
    }
    if {$others == 0} {
        fail "$name has no bound at the core period"
    }
    set expected $::env(SELECT_BOUND)
    if {$expected eq ""} {
        if {[llength $select] != 0} {
            fail "$name bounds spi_cs_n alone at $select ns"
        }
        puts "sdc $name: clk [format %.3f $period] ns, $others bounds at $::env(CORE_PERIOD) ns"
    } else {
        if {[llength $select] != 1} {
            fail "$name has [llength $select] chip-select bounds"
        }
        if {![same $select $expected]} {
            fail "$name bounds the chip select at $select ns, not $expected ns"
        }
        puts "sdc $name: clk [format %.3f $period] ns, chip select [format %.3f $select] ns, $others other bounds at $::env(CORE_PERIOD) ns"
    }
}

puts "VIEWS STEP $step DONE"
