# =============================================================================
# clock_check.tcl
# Core clock insertion delay and spread at one corner
# =============================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)

set insertion_limit 3.5
set spread_limit    0.6

proc fail {message} {
    global mode corner
    puts "CLOCK CHECK FAIL $mode $corner: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

switch $corner {
    slow {
        set libraries [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib $platform/sg13g2_io_slow_1p08V_3p0V_125C.lib]
        set sram_corner slow_1p08V_125C
    }
    typical {
        set libraries [list $platform/sg13g2_stdcell_typ_1p20V_25C.lib $platform/sg13g2_io_typ_1p2V_3p3V_25C.lib]
        set sram_corner typ_1p20V_25C
    }
    fast {
        set libraries [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
        set sram_corner fast_1p32V_m55C
    }
    default {
        fail "unknown corner"
    }
}
foreach macro $macros {
    lappend libraries $sram/${macro}_$sram_corner.lib
}

foreach library $libraries {
    if {![file readable $library]} {
        fail "cannot read $library"
    }
    read_liberty $library
}

# -----------------------------------------------------------------------------
# Database, parasitics and constraints
# -----------------------------------------------------------------------------

if {![file readable $::env(DATABASE)]} {
    fail "cannot read $::env(DATABASE)"
}
read_db $::env(DATABASE)

set spef $::env(SPEF)
if {![file readable $spef]} {
    fail "no parasitics at $spef"
}

# The SPEF must be an extraction of this database (design review V6): its
# design name is the block's, it is not older than the database, and its
# nets are exactly the database's routed signal and clock nets
set design [lindex [exec grep -m1 {^\*DESIGN } $spef] 1]
if {[string trim $design \"] ne [[ord::get_db_block] getName]} {
    fail "$spef is an extraction of $design, not of [[ord::get_db_block] getName]"
}
if {[file mtime $spef] < [file mtime $::env(DATABASE)]} {
    fail "$spef is older than $::env(DATABASE)"
}
set name_map  [dict create]
set spef_nets [dict create]
set pattern {^\*(D_NET|[0-9]+ )}
set source [open [list | grep -E $pattern $spef]]
while {[gets $source line] >= 0} {
    set fields [split $line]
    if {[lindex $fields 0] eq "*D_NET"} {
        set key [lindex $fields 1]
        if {[dict exists $name_map $key]} {
            set key [dict get $name_map $key]
        }
        dict set spef_nets [string map {\\ {}} $key] 1
    } else {
        dict set name_map [lindex $fields 0] [lindex $fields 1]
    }
}
if {[catch {close $source} message]} {
    fail "cannot list the nets of $spef: $message"
}
set unextracted {}
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    incr routed
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $spef_nets $name]} {
        dict unset spef_nets $name
    } else {
        lappend unextracted $name
    }
}
if {[llength $unextracted] > 0 || [dict size $spef_nets] > 0} {
    fail "$spef does not match the database: [llength $unextracted] of $routed routed nets have no parasitics\
        (first [lrange $unextracted 0 2]), [dict size $spef_nets] extracted nets are not routed\
        (first [lrange [dict keys $spef_nets] 0 2])"
}
puts "Parasitics of all $routed routed nets, and of no other net, in $spef"

# Names in the SPEF are split at its own hierarchy divider
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider eq ""} {
    fail "no divider in $spef"
}
sta::set_path_divider $divider
if {[catch {read_spef $spef} message]} {
    fail "read_spef: $message"
}
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

# Flip-flop, latch and SRAM clock pins that clk reaches in this mode, behind
# the clock gates too, and the clock pins of the gates themselves
set sinks [all_registers -clock clk -clock_pins]
foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"] {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    if {[lsearch -exact [get_property $pin clocks] [get_clocks clk]] >= 0} {
        lappend sinks $pin
    }
}
if {[llength $sinks] == 0} {
    fail "no sinks of clk"
}

# Every functional SRAM clock pin must be among them. The BIST clocks are
# tied off.
set sink_names [lmap pin $sinks {get_full_name $pin}]
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} {
            continue
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {$name ni $sink_names} {
            fail "SRAM clock pin $name is not reached by clk"
        }
        incr macro_pins
    }
}
if {$macro_pins == 0} {
    fail "no SRAM clock pins"
}

# -----------------------------------------------------------------------------
# Annotation of the clock network
# -----------------------------------------------------------------------------

# Every cell output on the network of clk that has loads must carry
# parasitics. The port's own net ends on the pad and has no wire, and the
# dummy loads that the tree builder adds drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]

set unannotated {}
foreach line [split $listing \n] {
    if {![regexp {^ (\S+)$} $line -> driver] || [llength [get_ports -quiet $driver]] > 0} {
        continue
    }
    set pin [get_pins -quiet $driver]
    if {[llength $pin] != 1} {
        fail "cannot find the unannotated driver $driver"
    }
    set clocks [get_property $pin clocks]
    if {$clocks in {"" NULL} || "clk" ni [lmap clock $clocks {get_property $clock name}]} {
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] > 0} {
        lappend unannotated $driver
    }
}
foreach driver $unannotated {
    puts "Clock net without full parasitics: $driver"
}

# -----------------------------------------------------------------------------
# Latest arrivals
# -----------------------------------------------------------------------------

# Latest arrival of the rising edge of clk at a pin, in ns, from the
# timer's path tags, which read "index corner transition clock edge ..."
proc latest_arrival {pin} {
    set latest ""
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag  [$path tag]
                if {[lindex $tag 3] ne "clk" || [lindex $tag 4] ne "^"} {
                    continue
                }
                set arrival [expr {[$path arrival] * 1e9}]
                if {$latest eq "" || $arrival > $latest} {
                    set latest $arrival
                }
            }
            $paths finish
        }
    }
    return $latest
}

# Clock gate pins are branch points of the tree and are taken from the
# trunk's end on purpose, so they are listed but set neither figure
set file   [open $report w]
set counts [dict create flop 0 gate 0 sram 0]
set leaves {}
set gates  {}
foreach pin $sinks {
    set name    [get_full_name $pin]
    set arrival [latest_arrival $pin]
    if {![string is double -strict $arrival]} {
        close $file
        fail "no arrival of clk at $name"
    }

    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    if {[string match RM_IHPSG13_* $master]} {
        set kind sram
    } elseif {[string match sg13g2_*lgcp_* $master]} {
        set kind gate
    } else {
        set kind flop
    }
    dict incr counts $kind
    puts $file [format "%-6s %8.3f  %s" $kind $arrival $name]
    if {$kind eq "gate"} {
        lappend gates [list $arrival $name]
    } else {
        lappend leaves [list $arrival $name]
    }
}
close $file
if {[dict get $counts flop] == 0} {
    fail "no flip-flop reached by clk"
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

# Insertion counts from the clock's arrival at the pad's external pin, so
# the board driver that the SDC places ahead of the pad is left out. The
# spread compares sink with sink and takes nothing off.
set pad_arrival [latest_arrival [get_pins pad_clk/pad]]
if {![string is double -strict $pad_arrival]} {
    fail "no arrival of clk at pad_clk/pad"
}

set leaves    [lsort -real -index 0 $leaves]
set earliest  [lindex $leaves 0]
set latest    [lindex $leaves end]
set insertion [expr {[lindex $latest 0] - $pad_arrival}]
set spread    [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "Clock clk %-4s %-7s sinks %5d (flops and latches %d, SRAM pins %d), gates %d" \
    $mode $corner [llength $leaves] [dict get $counts flop] [dict get $counts sram] [dict get $counts gate]]
puts [format "Clock clk %-4s %-7s earliest %.3f ns at %s" $mode $corner {*}$earliest]
puts [format "Clock clk %-4s %-7s latest   %.3f ns at %s" $mode $corner {*}$latest]
if {[llength $gates] > 0} {
    set gates [lsort -real -index 0 $gates]
    puts [format "Clock clk %-4s %-7s gate pins %.3f to %.3f ns" $mode $corner [lindex $gates 0 0] [lindex $gates end 0]]
}
puts [format "Clock clk %-4s %-7s pad pin  %.3f ns" $mode $corner $pad_arrival]
puts [format "CLOCK %s %s insertion %.3f ns spread %.3f ns" $mode $corner $insertion $spread]

# Both limits hold at every corner in both modes and at both speed grades.
# In scan mode clk also reaches the sample and SPI flops through the test
# clock muxes, and those count as sinks like any other.
set misses {}
if {[llength $unannotated] > 0} {
    lappend misses "[llength $unannotated] clock drivers without full parasitics"
}
if {$insertion > $insertion_limit} {
    lappend misses [format "insertion %.3f ns over %.1f ns" $insertion $insertion_limit]
}
if {$spread > $spread_limit} {
    lappend misses [format "spread %.3f ns over %.1f ns" $spread $spread_limit]
}
if {[llength $misses] > 0} {
    fail [join $misses ", "]
}
puts "CLOCK CHECK PASS $mode $corner"
