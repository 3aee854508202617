# FLOORPLAN
set utilization 0.52                  ;# cells and macros over the core
set aspect [expr {197.0 / 57.0}]      ;# core height over width
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set sram_master fakeram_256x64
set sram_gap 4.32                     ;# between the two SRAM rows
set sram_halo 2.0                     ;# rows kept clear around each SRAM
set sram_grid 2.16                    ;# SRAM y on both the row and the M4 track grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set ring_pin_layer M4
set ring_pin_pitch 0.096              ;# two M4 tracks
set ring_pin_start 2.0                ;# lowest ring pin above the core's bottom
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
set dont_use $::env(DONT_USE)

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
# Port buffers and repair add cells after the core is sized, so the placed
# figure may stand above the sizing target by this much.
set layout_growth 0.05
set clock_pin_tolerance 1.0
