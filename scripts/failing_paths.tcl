# =============================================================================
# failing_paths.tcl
# Failing setup paths of an extracted database
# =============================================================================

# The slow corner's libraries and one SPEF file, as the sign-off's timing
# session of that corner reads them, for scripts/endpoint_classes.py
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
} {
    read_liberty $sram/${macro}_slow_1p08V_125C.lib
}

read_db $::env(DATABASE)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max 0 -format full -fields {input_pins net} -digits 3 > $::env(OUT)
