# LIBRARIES
# The partitions come in as the abstracts and slow timing views written from their finished
# databases. The later stages take each corner's view.
set partition_dir [file dirname $build_dir]
if {[info exists ::env(PARTITION_DIR)]} {
    set partition_dir $::env(PARTITION_DIR)
}
set macro_lef_files [list $partition_dir/isq_steer/10_views_isq_steer.lef $partition_dir/isq_bank/10_views_isq_bank.lef]
set macro_lib_files [list $partition_dir/isq_steer/10_views_SS.lib $partition_dir/isq_bank/10_views_SS.lib]

# FLOORPLAN
# The height follows from the partitions and channels.
set die_width 95.76                 ;# the strip between the load-store unit and the execution cluster: 6 um west channel, 77.76 um partitions, 12 um east channel
set core_margin 1.08                ;# four rows and twenty sites, on the common grid of sites and M1 tracks
set utilization_target 0            ;# no target: the outline follows the partitions
set channel_max 12.0                ;# the specification's widest top channel
set routing_layers {M2 M7}          ;# the top routes to M7
set block_grid 0.048                ;# pitch of the M4 and M5 tracks, which the partitions' pins are on

# PARTITIONS
set partition_stack {isq_steer isq_bank}  ;# north to south: u_steer, then u_bank0 to u_bank3
set channel_west 6.0                ;# load tags, cancel and the clock trunk
set channel_north 5.0               ;# dispatch port buffers
set channel_between 10.0            ;# cross-bank wakeup registers, credits, dispatch-bus repeaters
set channel_south 12.0              ;# register port, reset synchronizers, scan
set macro_halo 0.5                  ;# rows kept clear around each partition, for access to its pins
set sram_master ""

# PINS
# edge, layer, anchor, span from the anchor's centre in um, ports in order. Dispatch matches the
# steer's north pins. Each bank's issue ports sit on the east edge beside it, with the
# completion tags between them at the middle bank.
set pin_groups {
    {north M5 u_steer -37.7 32.0 {{slots 0 4 {disp_valid 1} {disp_uop 80}} disp_ready}}
    {west M4 die -0.5 0.5 {clk rst_n}}
    {west M4 die 0.6 3.0 {{slots 0 2 {ld_valid 1} {ld_tag 8}} ld_cancel}}
    {east M4 u_bank0 -35.0 -3.0 {{slots 0 1 {iss_valid 1} {iss_uop 80} {iss_shadow 2}}}}
    {east M4 u_bank0 3.0 35.0 {{slots 1 1 {iss_valid 1} {iss_uop 80} {iss_shadow 2}}}}
    {east M4 u_bank1 -35.0 -3.0 {{slots 2 1 {iss_valid 1} {iss_uop 80} {iss_shadow 2}}}}
    {east M4 u_bank1 -2.2 2.2 {{slots 0 2 {cpl_valid 1} {cpl_tag 8}}}}
    {east M4 u_bank1 3.0 35.0 {{slots 3 1 {iss_valid 1} {iss_uop 80} {iss_shadow 2}}}}
    {east M4 u_bank2 -35.0 -3.0 {{slots 4 1 {iss_valid 1} {iss_uop 80} {iss_shadow 2}}}}
    {east M4 u_bank2 3.0 35.0 {{slots 5 1 {iss_valid 1} {iss_uop 80} {iss_shadow 2}}}}
    {east M4 u_bank3 -35.0 -3.0 {{slots 6 1 {iss_valid 1} {iss_uop 80} {iss_shadow 2}}}}
    {east M4 u_bank3 3.0 35.0 {{slots 7 1 {iss_valid 1} {iss_uop 80} {iss_shadow 2}}}}
    {south M5 die -42.3 -40.1 {cfg_clk cfg_rst_n}}
    {south M5 die -37.9 33.4 {reg_req reg_we {reg_addr 6} {reg_wdata 32} reg_ack {reg_rdata 32}}}
    {south M5 die 35.6 42.3 {scan_en {scan_in 5} {scan_out 5}}}
}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R    ;# the platform's tap rule
set tap_distance 25                 ;# the platform's tap rule

# POWER GRID
# layer, width, pitch, offset. M5 and M6 serve the channels, M7 runs over the whole strip and
# drops onto the partitions' M6 pins, and M8 and M9 carry the supply from the bumps.
set straps {
    M5 0.12 5.4 0.300
    M6 0.288 5.4 0.513
    M7 0.544 10.8 2.0
    M8 1.6 21.6 4.0
    M9 1.6 25.0 14.12
}
# The bumps stand in columns at x = 18 and 68 um, the rails alternating along each column. M9
# runs in pairs 25 um apart, VSS then VDD 4 um apart, so that both rails of a column lie under
# its bumps (VSS at 15.2 and 65.2 um, VDD at 20.8 and 70.8 um).
set strap_spacing {M9 4.0}
# lower, upper, cut pitch: pdngen's default V6 and V8 arrays break the deck's spacing.
set strap_connects {
    M1 M2 -
    M2 M5 -
    M5 M6 -
    M6 M7 0.078
    M7 M8 -
    M8 M9 0.114
}
set macro_connects {
    partitions {isq_bank isq_steer} M6 M7 0.078
}
set supply_pin_layer M9

# PLACEMENT
set place_density 0.60              ;# the platform's density
# Over the partitions only M7 is free, so the top's long north-south wires are estimated there,
# and its east-west wires on M6 in the channels.
set signal_wire_layers {M6 M7}

# SPARE CELLS
set spare_pitch 40.0                ;# one cluster every this distance along each channel, um
# The cancel gate's synchronizer would hang on a leaf beside the clock pin, 130 ps before the
# wakeup and staging registers that it feeds, and miss hold there by 7 ps at FF.
set spare_balanced {cancel regport}

# SCAN
# The top's core flops follow the partitions on chains 0 to 3, and chain 4 holds the cfg_clk flops.
set scan_chains {clk {0 1 2 3} cfg_clk {4}}

# REPAIR
set setup_margin 60                 ;# slack aimed for in timing repair, ps: the flow read u_steer/scan_in[0] 51.8 ps above sign-off
set repair_slew_margin 50               ;# percent of slew kept back in design-rule repair at global route: detailed routing of the bus from the steer to the banks took nets 15% over the limit with 15% and 6% over with 30%
set write_block_views 1             ;# chip integration reads the block as its abstract and views
set buffer_ports 1                  ;# each top port has its own buffer
