# =============================================================================
# grid.tcl
# Core ring, straps, rails and SRAM stripes
# =============================================================================

source [file dirname [info script]]/setup.tcl

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# The two nets' ring segments run side by side along each core edge, 10 um
# wide, so they are 5.0 um apart: the kit's recommended rule TM2.bR asks
# for 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run
# of more than 50 um. TopMetal1 takes the same spacing.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 5.0 -connect_to_pads

# The rails stop at the core edge. Extended to the ring, each rail end took
# a via stack of 24 cuts against 5 at each TopMetal1 strap, so the rails
# near the side edges carried their cells' current sideways into the ring,
# and 2,674 Metal1 segments broke the current limit at peak power (run D).
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAM bands
# -----------------------------------------------------------------------------

# Metal5 stripes run across each macro's upright Metal4 supply pins and stop
# at its edges, so the channels keep Metal5 for signals
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] && $master ni $sram_masters} {
        lappend sram_masters $master
    }
}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(OUT_DIR)/3_grid.odb
