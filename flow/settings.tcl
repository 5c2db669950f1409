# hibiscus_prc layout settings

# Kit
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64}

set liberty_files {}
foreach vt {LVT SLVT} {
    lappend liberty_files \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The RVT buffers are read for the port driver of the constraints only.
lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach macro $macro_masters {
    lappend liberty_files $platform/lib/NLDM/$macro.lib
}
set dont_use_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* ICG*}

# Files
set build_dir build/hibiscus_prc
set netlist $build_dir/synth/hibiscus_prc.v
set sdc_file constraints/hibiscus_prc.func.sdc

# Floorplan
# The core holds the frozen netlist at 64%, in a 2:1 die (Physical design,
# Floorplan). Widths are whole multiples of 0.432 um and heights of 2.16 um,
# so rows, sites and SRAM pins all fall on their grids.
set site asap7sc7p5t
set planned_utilisation 64.0
set core_width 224.64
set core_height 110.16
set core_margin 2.16

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Macros
set macro_halo 2.16
set macro_pin_halo 4.32
set stack_gap 2.16
set west_channel 12.96
set east_channel 12.96
set column_gap 8.64
set narrow_channel 10.8

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_edge_share 0.70

# Power
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 4.32
set sram_grid_halo 1.08
set m5_pitch 4.32
set m6_pitch 4.32
set m7_pitch 5.4
set m7_width 0.544
set sram_m5_pitch 2.16
set v6_cut_pitch {0.34 0.08}

# Scan
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Port bands: the ports of each edge, whose capture and launch registers
# are held within the band's depth from that edge and its overhang beyond
# the pins (Physical design notes, Port bands), and the cells of logic that
# a port may pass to reach them
set port_band_ports {
    west {in_* rst_n scan_in*}
    east {out_* scan_out*}
    north {north_*}
    south {south_*}
}
set port_band_west 2.16
set port_band_east 2.16
set port_band_north 2.16
set port_band_south 2.16
set port_band_depth [dict create west $port_band_west east $port_band_east north $port_band_north south $port_band_south]
set port_band_overhang 4.32
set port_logic_levels 4

# Port windows: each band split along its edge into windows of this many
# pins, which hold their ports' registers, and the distance along the edge
# from a port register to its pin that the windows allow (Physical design
# notes, Port windows). Scan ports are left out of the limit, since the
# stitching picks their chain ends from the band.
set port_window_pins {west 8 east 8 north 29 south 29}
set port_window_limit {west 8.64 east 8.64 north 10.8 south 10.8}

# Spare cells for metal-only changes: one cluster a grid point, LVT at
# drive 1 or 2, in the order of the row (Physical design notes, Spare
# cells). The pitch keeps every site within about 15 um of a cluster.
set spare_cluster {
    tie TIELOx1_ASAP7_75t_L
    inv0 INVx1_ASAP7_75t_L
    inv1 INVx1_ASAP7_75t_L
    nand0 NAND2x1_ASAP7_75t_L
    nand1 NAND2x1_ASAP7_75t_L
    nor0 NOR2x1_ASAP7_75t_L
    nor1 NOR2x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L
    xor XOR2x1_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L
    flop SDFHx1_ASAP7_75t_L
}
set spare_pitch_x 14.976
set spare_pitch_y 13.77
set spare_clock_keep_out 6.48
set spare_reach 15.0
set spare_area_max_pct 2.0

# Placement
set place_density 0.70
set place_seed 1
# The port buffers are LVT from the start, since the recovery stage leaves
# them as they are
set port_buffer BUFx2_ASAP7_75t_L
set clock_wire_layer M5

# Scan chains
set scan_chains 8
set scan_column_width 4.32
set scan_port_buffer BUFx2_ASAP7_75t_L

# Corners: SS for setup, FF for hold, with the same Vt flavours and the
# SRAMs' one view in both
set liberty_files_fast [string map {_SS_ _FF_} $liberty_files]

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
set clock_max_sink_slew 60

# Timing repair after the tree
set hold_margin 5

# Hold delay cells, smallest first, the hold slack at FF that each aims
# for and the setup slack at SS that its pin must keep
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set delay_hold_target 6
set delay_setup_margin 5

# Recovery on the routed layout: the setup slack at SS that sizing down and
# the last fixes keep, on the router's extraction
set recover_setup_margin 8

# Share of each slew limit in percent that the recovery stage keeps in hand
set recover_slew_margin 10

# Output slack at SS from which an SLVT cell is tried in LVT, and from which
# a cell is tried one size down
set vt_swap_slack 30
set size_down_slack 40

# Routing
set min_clock_routing_layer M4
set routing_adjustment 0.25
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set sram_pin_strip 0.048
set extraction_rules $platform/rcx_patterns.rules
