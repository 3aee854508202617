# FLOORPLAN
set utilization 0.52                  ;# final cells, taps and macros over the core
# The outline is sized at 52%. The tile with the deeper write and permute
# read queues needs about 17,000 um2 there, over the die-area goal of
# 15,600 um2, which is listed as missed.
set die_area_limit 17600.0            ;# um2, a ceiling above the 52% size
set aspect [expr {197.0 / 57.0}]      ;# core height over width
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set sram_master fakeram_256x64
set sram_gap 4.32                     ;# between the two SRAM rows
set sram_halo 2.0                     ;# rows kept clear above and below each SRAM
# The pin edge of every SRAM faces the channel, and its M4 pins need the
# horizontal tracks beside it. With 2 um clear, 24 global-route edges there
# were one track over, so the channel side is kept 3 um clear.
set sram_pin_halo 3.0
set sram_grid 2.16                    ;# SRAM y on both the row and the M4 track grid
set north_region 30.0                 ;# above the SRAM group, for the lane ports
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# GROWTH TO THE FINAL DATABASE
# Sign-off counts cells, taps and macros over the core on the final
# database, after the clock tree, hold buffers and routed repair, so the
# core is sized for that figure. Run R19 on the netlist of 85db933 counted
# 3,783.4 um2 of cells here (flops at their scan twins' area) and 4,244
# um2 after global routing, of which 117.5 um2 were the buffers of 1,643
# signal ports: 9.1% growth besides the port buffers, and a little more
# for the routed repair. Taps take 0.48% of the core. The tile of the
# permute engine's overlap grew more: run T31 counted 4,880.5 um2 here and
# 5,461 um2 of cells on the final database besides the port buffers, 11.9%.
# Run T40 (commit e2c5742) counted 5,216.5 um2 here and 5,936.5 um2 on the
# final database besides the port buffers and taps, 13.8%, and came out at
# 52.53%, so the core is now sized for that growth.
set tap_share 0.0048
set repair_growth 0.138
set port_buffer_area 0.0715           ;# per signal port

# POWER GRID
# M5 straps of the core grid, a VDD and VSS pair every pitch.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# PINS
set ring_pin_layer M4
set ring_pin_pitch 0.096              ;# two M4 tracks
set ring_pin_start 2.0                ;# lowest ring pin above the core's bottom
set ring_lane_width 64                ;# bits of one ring element
set edge_pin_layer_horizontal M4
set edge_pin_layer_vertical M5
# North and south pins are placed before the grid, on M5 like its straps.
# Each strap pair and the via stack under it is kept clear by this much.
set strap_pin_clearance 0.2
set clock_port clk_i
set north_ports {ex_*}
set south_west_ports {lsu_*}
set south_east_ports {xbar_* cmd_* sts_* scan_* rst_ni tile_id_i* test_mode_i}
set west_ports {ring_in_*}
set east_ports {ring_out_*}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set top_signal_layer M6
set supply_pin_layer M6

# SCAN
# The stitch takes one chain for each scan_in_i bit of the netlist. The
# RTL has seven, for 5,695 flops in chains of 814.
set scan_chains 7
set scan_chain_limit 1000

# PLACEMENT
set place_density 0.60
# The gather is held in a region along the south edge, with the logic that
# mostly connects to it. Placed freely, it spread into the band of the
# SRAMs, and its ring fan-out alone crossed the band's edge 1,600 times.
# The store-response entries join it. Placed freely, the second entry's
# registers spread over 130 um of the tile's height, and its clock gate,
# whose enable comes from lsu_st_rsp_ready_i, stood 130 um from that pin
# with its clock 95 ps ahead of the registers' mean.
set gather_registers {u_gather.* u_store_out.*}
set gather_region_height 50.0

# Cell density in the channel beside the SRAMs, in percent. The channel
# also carries the SRAM pins' wires and every wire through the band; full
# of logic, it left 62,000 router markers there, most of them "more nets
# than tracks".
set channel_max_density 25

# Output registers that are moved to their pins after global placement. The
# crossbar and store-response legs have 377 ps and 421 ps inside the tile,
# and a flop left near its data's source spent about 150 ps in wire to the
# pin. Only data bits move, because a valid flop's own logic is deep.
set pinned_output_ports {xbar_src_data_o* lsu_st_rsp_data_o*}
# The clock gates named DC take about twice the enable setup of the plain
# ones (110 against 60 ps at SS), and their enables come from ports.
set dont_use [concat $::env(DONT_USE) {ICGx*DC_ASAP7_75t_*}]

# CLOCK TREE
# The platform's clock wire estimate is 51 ohm/um; the trunk runs on M5,
# which has 19, so the tree is sized against M5's values.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set sram_clock_buffer BUFx4_ASAP7_75t_L
set clock_max_skew 30                 ;# ps, port registers within 30 ps of the mean

# REPAIR
# Hold keeps 10 ps in hand, because flat timing across the levels reads a
# tile's hold 4 to 6 ps worse than the tile alone.
set setup_margin 10
set hold_margin 10

# ROUTING
# The global router counts every track. Over the SRAMs only M5 runs
# upright, and about 1,930 nets cross the SRAM band against 1,870 vertical
# tracks counted there at an adjustment of 0.05; at 0.05 on the horizontal
# layers 88 gcell edges still overflowed on M6 near the supply straps.
set routing_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

proc apply_layer_settings {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use
}

# RISK PATHS
# Ends of the path classes that the timing budgets name, by kind: reg
# (registers whose names match), port, pin or master (instances of a cell).
set risk_paths {
  {name gather_capture from {reg *ring*} to {reg *g_slot*}}
  {name ring_hop_in from {port ring_in_*} to {reg *}}
  {name ring_hop_out from {reg *} to {port ring_out_*}}
  {name sram_read from {master fakeram_256x64} through */rd_out* to {reg *}}
  {name xbar_dst_leg from {port xbar_dst_*} to {reg *}}
  {name xbar_src_leg from {reg *} to {port xbar_src_*}}
  {name ex_inputs from {port ex_*_i} to {reg *}}
  {name ex_outputs from {reg *} to {port ex_*_o}}
}

# CHECKS
# Placement stands 1.5 to 2 points below the final figure, because the
# clock tree and hold repair come after it (runs R21 and R23: 50.4% and
# 50.6% placed, 52.3% and 52.1% final; T41: 49.5% placed, 51.63% final),
# so the placed check allows for that growth, as measured on T41.
set placed_growth 0.021
set utilization_tolerance 0.005
set clock_pin_tolerance 1.0
