# =============================================================================
# timing_model.tcl
# Liberty timing model of one grade, mode and corner
# =============================================================================

set grade  $::env(GRADE)
set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(OUT)

proc fail {message} {
    global grade mode corner
    puts "TIMING MODEL FAIL $grade $mode $corner: $message"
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
# Database and parasitics
# -----------------------------------------------------------------------------

if {![file readable $::env(DATABASE)]} {
    fail "cannot read $::env(DATABASE)"
}
read_db $::env(DATABASE)

# Names in the SPEF are split at its own hierarchy divider
set spef $::env(SPEF)
if {![file readable $spef]} {
    fail "no parasitics at $spef"
}
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider eq ""} {
    fail "no divider in $spef"
}
sta::set_path_divider $divider
if {[catch {read_spef $spef} message]} {
    fail "read_spef: $message"
}
sta::set_path_divider /

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The clock ports lose the board driver of the mode's SDC, so each clock arc
# of the model starts at the pin with the slew that the user applies there
set source [open $::env(SDC)]
set text   [read $source]
close $source
set pattern {(set_driving_cell\s[^\n]*)\[all_inputs\]}
if {[regsub -all $pattern $text {\1[all_inputs -no_clocks]} text] != 1} {
    fail "expected one set_driving_cell on all inputs in $::env(SDC)"
}
set model_sdc $::env(MODEL_SDC)
set target [open $model_sdc w]
puts -nonewline $target $text
close $target
read_sdc $model_sdc
set_propagated_clock [all_clocks]
puts "clk period [get_property [get_clocks clk] period] ns"

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name [file rootname [file tail $out]] -cell_name teesta_acq $out
if {![file exists $out] || [file size $out] == 0} {
    fail "no model written to $out"
}

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------

# The timer writes the supply ports as plain inputs. They are rewritten as
# supply pins at the voltages of the pad library, so that a reader of the
# model does not take them for signals.
set source [open [lindex $libraries 1]]
set voltages [dict create]
foreach {match rail voltage} [regexp -all -inline {voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.]+)\s*\)} [read $source]] {
    dict set voltages $rail $voltage
}
close $source

set source [open $out]
set model  [read $source]
close $source

set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]

    # The rail is named by the pad pin that the port's net reaches
    set rail ""
    foreach iterm [[$bterm getNet] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]] && [dict exists $voltages $pin]} {
            set rail $pin
            break
        }
    }
    if {$rail eq ""} {
        fail "no pad rail for supply $name"
    }

    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set group "pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    }"
    if {[regsub $pattern $model $group model] != 1} {
        fail "supply $name is not a plain input pin of the model"
    }
    append voltage_maps "  voltage_map ($name, [dict get $voltages $rail]);\n"
}
if {$voltage_maps eq "" || [regsub {(\n  nom_voltage[^\n]*\n)} $model "\\1$voltage_maps" model] != 1} {
    fail "cannot place the voltage maps"
}

set target [open $out w]
puts -nonewline $target $model
close $target
puts "TIMING MODEL $grade $mode $corner written to $out"
