# FLOORPLAN
set die_width 77.76                 ;# the 95.76 um strip less its 6 um west and 12 um east channels, 1,400 sites of core
set die_height 75.06                ;# 270 rows: 2,663 um2 of cells after the scan swap (first synthesis, 17,546 cells) and 28 um2 of taps at 49%
set core_margin 1.08                ;# four rows and twenty sites, on the common grid of sites and M1 tracks
set utilization_target 49           ;# the specification's starting utilization of the bank
set routing_layers {M2 M6}          ;# partitions route M2 to M6
set block_grid 0.048                ;# pitch of the M4 and M5 tracks

# No SRAMs and no partitions here.
set partition_stack {}
set sram_master ""
set macro_halo 0.0

# PINS
# edge, layer, anchor, span from the anchor's centre in um, ports in order. North and south pins
# run on M5, west and east pins on M4. The dispatch bus matches the steer's south edge, and the
# scan pins line up through the stack.
set pin_groups {
    {north M5 die -37.7 22.3 {{slots 0 6 {alloc_valid 1} {alloc_port 1} {alloc_ready 2} {alloc_shadow 4} {alloc_uop 80}}}}
    {north M5 die 36.6 37.6 {{scan_in 4}}}
    {south M5 die -22.9 -20.6 {{free_count 3}}}
    {south M5 die -18.3 -4.6 {{slots 0 2 {gnt_valid 1} {gnt_tag 8} {gnt_shadow 2}}}}
    {south M5 die -2.3 25.2 {{slots 0 8 {wake_valid 1} {wake_tag 8} {wake_shadow 2}}}}
    {south M5 die 36.6 37.6 {{scan_out 4}}}
    {west M4 die -0.5 0.5 {clk rst_n scan_en}}
    {west M4 die 0.6 3.0 {{slots 0 2 {ld_valid 1} {ld_tag 8}} ld_cancel}}
    {east M4 die -35.0 -3.0 {{slots 0 1 {iss_valid 1} {iss_uop 80} {iss_shadow 2}}}}
    {east M4 die -2.2 2.2 {{slots 0 2 {cpl_valid 1} {cpl_tag 8}}}}
    {east M4 die 3.0 35.0 {{slots 1 1 {iss_valid 1} {iss_uop 80} {iss_shadow 2}}}}
}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R    ;# the platform's tap rule
set tap_distance 25                 ;# the platform's tap rule

# POWER GRID
# layer, width, pitch, offset: the platform's M5 and M6 straps. The top drops onto the M6 pins.
set straps {
    M5 0.12 5.4 0.300
    M6 0.288 5.4 0.513
}
set strap_connects {
    M1 M2 -
    M2 M5 -
    M5 M6 -
}
set macro_connects {}
set supply_pin_layer M6

# PLACEMENT
set place_density 0.60              ;# the platform's density, some room over the 49% start

# SPARE CELLS
set spare_square 25.0               ;# one cluster in every square of about this side, um

# SCAN
set scan_chains {clk {0 1 2 3}}     ;# clock, then its chains from scan_in[k] to scan_out[k]

# REPAIR
set setup_margin 0                  ;# slack aimed for in timing repair, ps
set repair_slew_margin 15               ;# percent of slew kept back in design-rule repair at global route
set write_block_views 1             ;# the top reads this partition as a block
# Sign-off asks for a buffer at every port that switches, on a partition as well as at the top.
set buffer_ports 1
