# FLOORPLAN
set utilization 0.52                  ;# placed cells, taps and macros over the core
set aspect [expr {197.0 / 57.0}]      ;# core height over width
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set sram_master fakeram_256x64
set sram_gap 4.32                     ;# between the two SRAM rows
set sram_halo 2.0                     ;# rows kept clear around each SRAM
set sram_grid 2.16                    ;# SRAM y on both the row and the M4 track grid
set north_region 30.0                 ;# above the SRAM group, for the lane ports
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PLACEMENT GROWTH
# Taps, port buffers and repair are added after the core is sized, so the
# core is sized for the placed figure. Measured at 24 slots on a 13,731 um2
# core, against 3,783 um2 of synthesized cells: 2,254 taps of 65.7 um2
# (0.48% of the core), 1,571 port buffers of 117.4 um2 on 1,643 signal
# ports, and repair that added 409.7 um2 (10.8% of the cells). That run was
# sized without the setup repair's share and placed at 52.3%. Since the
# gather datapath is placed by rows, repair adds only about 6.5% and the
# tile places at 50.8 to 51.1%. The core is kept at this size all the same,
# because about 1,920 nets cross the SRAM band against some 2,030 vertical
# tracks there, and a core sized for 52% would be 1.1% narrower.
set tap_share 0.0048
set repair_growth 0.108
set port_buffer_area 0.0715           ;# per signal port, after repair

# PINS
set ring_pin_layer M4
set ring_pin_pitch 0.096              ;# two M4 tracks
set ring_pin_start 2.0                ;# lowest ring pin above the core's bottom
set ring_lane_width 64                ;# bits of one ring element
set edge_pin_layer_horizontal M4
set edge_pin_layer_vertical M5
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
set scan_chains 6
set scan_chain_limit 1000

# PLACEMENT
set place_density 0.60
# The gather is held in a region along the south edge, with the logic that
# mostly connects to it. Placed freely, it spread into the band of the
# SRAMs, and its ring fan-out alone crossed the band's edge 1,600 times.
set gather_registers {u_gather.*}
set gather_region_height 50.0

# Cell density in the channel beside the SRAMs, in percent. The channel
# also carries the SRAM pins' wires and every wire through the band; full
# of logic, it left 62,000 router markers there, most of them "more nets
# than tracks".
set channel_max_density 30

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
set utilization_tolerance 0.005       ;# placed figure against the target
set clock_pin_tolerance 1.0
