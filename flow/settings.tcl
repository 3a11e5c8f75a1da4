# =============================================================================
# settings.tcl
# Floorplan, placement and scan settings by flow stage
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Seal ring offset 70, bond pad 70, pad 180 and a 50 um ring channel a side
# around a core of 2,015 um
set die_size    2755.0
set core_margin  370.0
set pad_offset   140.0

set macro_halo    40.0

# Bands from south to north: west and east instance, pin face, and the space
# to the next band up (a channel or a back-to-back gap). Channels C, E and D
# are sized for the units that they hold, and the north band takes the rest.
set macro_bands {
    {capture_buffer0    capture_buffer1    north 290.0}
    {spectrum_reference spectrum_composite south  10.0}
    {work_bank2         work_bank3         north 450.0}
    {work_bank0         work_bank1         south  10.0}
    {grid_bank0         grid_bank1         north 380.0}
    {grid_bank2         grid_bank3         south   0.0}
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Metal1 stays with the cell pins and rails. The platform's RC table gives it
# no capacitance and four times the resistance of Metal3, so nets that the
# global router put on it read far slower than they route.
set signal_layer_bottom Metal2
set signal_layer_top    Metal5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set placement_density 0.72

# -----------------------------------------------------------------------------
# Setup repair after placement
# -----------------------------------------------------------------------------

set resize_setup_margin 0.0
set resize_passes       200

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chains      4
set scan_band_height 50.0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_trunk_buffer       sg13g2_buf_16
set clock_trunk_spacing      600.0
set clock_buffers            {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer        sg13g2_buf_16
set clock_cluster_size       8
set clock_cluster_diameter   60.0
set clock_buffer_distance    200.0
set clock_macro_cluster_size 4

# Subtrees are balanced with chains of small buffers, each worth about
# clock_balance_step ns at the slow corner
set clock_balance_buffer     sg13g2_buf_2
set clock_balance_step       0.16
set clock_balance_passes     3

# Leaves whose sinks arrive more than clock_leaf_window ns ahead of the
# latest sink are delayed, clock_leaf_step ns for each delay cell
set clock_leaf_window        0.45
set clock_leaf_step          0.12

# Timing repair after the tree, in ns
set setup_margin 0.0
set hold_margin  0.03

# Delay cells put at an SRAM input pin ahead of the hold repair, at most
# macro_hold_steps a pin
set macro_hold_delay sg13g2_dlygate4sd3_1
set macro_hold_steps 8

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Share of each layer's tracks kept back from the global router, so that
# detailed routing finds room around pins and vias
set route_layer_adjustments {
    Metal2 0.65
    Metal3 0.30
    Metal4 0.15
    Metal5 0.10
}

set antenna_diode        sg13g2_antennanp
set antenna_iterations   5
set antenna_margin       20
set antenna_route_rounds 2

# -----------------------------------------------------------------------------
# Repair on the routed database
# -----------------------------------------------------------------------------

# In ns, against the sign-off extraction
set eco_setup_margin 0.0
set eco_hold_margin  0.02

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------

# Plain fill only, since the decap cells break Metal1 spacing (M1.b)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
