# =============================================================================
# eco_metal_finish.tcl
# Antenna check and final views of the metal-only ECO
# =============================================================================

set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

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

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# No diode can be added in a metal-only change, so a changed net that
# breaks the antenna rules must be routed again on other layers
set failed {}
set file [open $::env(NETS)]
while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_metal_finish: no net $name"
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    if {[check_antennas -net $name] > 0} {
        lappend failed $name
    }
}
close $file
set antennas [check_antennas -report_file $::env(OUT_DIR)/eco_metal_antenna.rpt]
puts "Antenna violations: [llength $failed] changed nets, $antennas nets in the design"

set final $::env(OUT_DIR)/teesta_acq
write_db      $final.odb
write_def     $final.def
write_verilog $final.v

if {[llength $failed] > 0} {
    error "changed nets break the antenna rules: [join $failed {, }]"
}
