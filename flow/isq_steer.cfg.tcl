# LIBRARIES
set macro_lef_files [list $platform_dir/lef/fakeregfile_32x46.lef]
set macro_lib_files [list $platform_dir/lib/NLDM/fakeregfile_32x46.lib]

# FLOORPLAN
set die_width 77.76                 ;# the 95.76 um strip less its 6 um west and 12 um east channels, 1,400 sites of core
set die_height 123.93               ;# 451 rows: 4,828 um2 of cells and SRAMs after the scan swap (synthesis of 30,289 cells) and 42 um2 of taps at 53%
set core_margin 1.08                ;# four rows and twenty sites, on the common grid of sites and M1 tracks
set utilization_target 53           ;# the specification's starting utilization of the steer partition
set routing_layers {M2 M6}          ;# partitions route M2 to M6
set block_grid 0.048                ;# pitch of the M4 and M5 tracks

set partition_stack {}

# SRAMS
set sram_master fakeregfile_32x46
set sram_columns {east west}        ;# in name order of a bank's halves: u_high, then u_low
set sram_edge_gap 2.0               ;# free space north and south of the columns, for the wires of the pins over them
set macro_halo 1.0                  ;# rows kept clear around each SRAM, for access to its pins
set hold_room_width 3.0             ;# strip beside the SRAM pins for about five hold buffers an input
set hold_room_density 40            ;# share of that strip that placement may fill, percent

# PINS
# edge, layer, anchor, span from the anchor's centre in um, ports in order. North and south pins
# run on M5, west and east pins on M4 in the gap between the SRAM pairs. The dispatch bus is
# ordered by slot as on the banks' north edges.
set pin_groups {
    {north M5 die -37.7 32.0 {{slots 0 4 {disp_valid 1} {disp_uop 80}} disp_ready}}
    {north M5 die 36.6 37.6 {{scan_in 4}}}
    {south M5 die -37.7 22.3 {{slots 0 6 {alloc_valid 4 6} {alloc_port 1} {alloc_ready 2} {alloc_shadow 4} {alloc_uop 80}}}}
    {south M5 die 22.5 32.2 {{slots 0 8 {wake_valid 1} {wake_tag 8} {wake_shadow 2}}}}
    {south M5 die 32.5 36.4 {{credit 20} {cfg_bank_enable 4} cfg_steer_mode {cfg_wbuf_count 8} {cfg_release_count 2}}}
    {south M5 die 36.6 37.6 {{scan_out 4}}}
    {west M4 die -0.5 0.5 {clk rst_n scan_en}}
    {west M4 die 0.6 2.4 {{slots 0 2 {ld_valid 1} {ld_tag 8}} ld_cancel}}
    {east M4 die -1.0 1.0 {{slots 0 2 {cpl_valid 1} {cpl_tag 8}}}}
}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R    ;# the platform's tap rule
set tap_distance 25                 ;# the platform's tap rule

# POWER GRID
# layer, width, pitch, offset: the platform's M5 and M6 straps. The M5 straps cross the SRAMs
# and drop onto their M4 supply pins.
set straps {
    M5 0.12 5.4 0.300
    M6 0.288 5.4 0.513
}
set strap_connects {
    M1 M2 -
    M2 M5 -
    M5 M6 -
}
# Each SRAM draws its current through the M4 pins under it. Over the SRAMs the M5 straps run
# five times as dense, so that more vias carry it to M5 and on to the M6 straps.
set macro_straps {
    sram M5 0.12 1.08 0.300
}
set macro_connects {
    sram fakeregfile_32x46 M4 M5 -
    sram fakeregfile_32x46 M5 M6 -
}
set supply_pin_layer M6

# PLACEMENT
set place_density 0.62              ;# some room over the 53% start

# SPARE CELLS
set spare_square 25.0               ;# one cluster in every square of about this side, um

# SCAN
set scan_chains {clk {0 1 2 3}}     ;# clock, then its chains from scan_in[k] to scan_out[k]

# REPAIR
set setup_margin 10                 ;# slack aimed for in timing repair, ps: detailed routing took up to 12 ps of it on the port paths
set repair_slew_margin 15               ;# percent of slew kept back in design-rule repair at global route
set write_block_views 1             ;# the top reads this partition as a block
# Sign-off asks for a buffer at every port that switches, on a partition as well as at the top.
set buffer_ports 1
