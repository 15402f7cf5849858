# synthesis
set keep_modules {
  mlse_feed mlse_deskew mlse_dealer mlse_spine mlse_collector mlse_ahb_regs mlse_tap_control
}
set synth_flavours {LVT}

# corners and flavours for placement and repair; RVT carries the ports' driving cell
set flavours {LVT SLVT RVT}
set slvt_share_max 0.32

# floorplan: two rows of engines about a spine, every engine port edge facing it
set engine_gap 10.0
set spine_height 12.0
set engine_margin 5.0
# the west and east margins hold the feed side and the collector; 27 steps of
# the engine grid keep both within the channel limit of 12 um
set end_margin 11.664
set core_margin 1.08
set engine_x_grid 0.432

# engine e stands in column e mod (N/2); the north row is R0, the south row MX
set row_orient {north R0 south MX}

# ports by edge, listed west to east or south to north
set pin_edges {
  west {
    {clk rst_n scan_en scan_in scan_out}
    {feed_valid feed_ready feed_start feed_lane_a feed_lane_b}
  }
  east {
    {dec_valid dec_start dec_lane_a dec_lane_b}
  }
  south {
    {fclk frst_n}
    {hsel haddr htrans hwrite hsize hburst hprot hwdata hready hreadyout hrdata hresp}
  }
}
set edge_layers {west {M4 M6} east {M4 M6} south {M3 M5}}
set pin_pitch 0.108
set pin_group_gap 0.432

# the AHB-Lite pins enter through the channel between the second and third south
# engines: 88 pins at 0.108 um with alternating layers span 9.8 um of its 10 um
set south_channel 1

set tap_distance 25
set routing_layers {signal M2-M7 clock M4-M7}
set top_layer M7
set async_inputs {rst_n frst_n}

# scan: four chains of clk and one of fclk, from the west edge
set scan_chain_ports {clk {24 25 26 27} fclk {28}}
set scan_axis x
set scan_chain_max 1500
# each chain begins and ends on a flop of the free clock tree, whose mean
# arrival the scan ports' budgets count from
set scan_free_ends 1

# power grid
set power_grid 1

# bumps of each rail on a square grid, VDD and VSS half a pitch apart both ways,
# each fed over a square pad footprint on M9
set bump_pitch 50.0
set bump_pad 16.0

# M3 carries the rails up instead of M5: an M2 to M5 via stack puts an M4 pad on
# every rail under each strap, which would take a third of the spine's M4 tracks
set m3_strap_width 0.09
set m3_strap_period 6

# M6 follows the engine's own straps; the spine keeps M6 within 2 um of its centre
set spine_m6_span 2.0
set m8_strap_width 0.96
set m8_band_strap_width 2.0
set m9_strap_width 2.0

# M7 via stacks between M6 and M8, one M7 track in ten over the engines
set top_stack_pitch 1.28
set pin_stack_pitch 0.64

# no strap on a port pin's layer within this distance of the pin
set pin_keepout 3.0

# the platform gives M8 and M9 no resistance; the extraction rules' values, kohm/um
set supply_layer_rc {M8 8.4e-3 M9 8.9e-3}

# placement. The top's units stand in regions by the ports they serve: the
# feed side and the collector in the west and east margins, unit_region_height
# tall about the spine's centre, and the AHB-Lite slave in its channel, up to
# ahb_region_height from the die's foot
# the core reset synchronizer stands with the feed side, since it gates
# feed_ready on its way from rst_n. With the feed FIFO of 12 beats the west
# region is 280 um tall: at 240 um it is 89% full and legalization fails, and
# at 320 um the dealer's cells spread 135 um from the spine, where its credit
# paths missed setup by 140 ps after global routing
set unit_regions {
  west {u_feed u_deskew u_dealer u_core_reset}
  east {u_collector}
  south {u_ahb_regs}
}
set unit_region_height 280
set ahb_region_height 70
set place_density 0.55
# nets longer than this get repeaters before routing, where the spine's long
# buses have room for them
set max_wire_length 80
set setup_margin 0
set repair_tns 20
set image_resolution 1.0
