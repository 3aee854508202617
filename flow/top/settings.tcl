# FLOORPLAN
set tile_master vperm_tile
set tile_count 8
set aspect 2.0                        ;# block width over height
set north_margin 4.0                  ;# ex_ port buffers above the tiles
# The strip is made taller than its wires need, because the block's width
# follows from its height and the control column takes what the tile row
# leaves of that width.
set strip_height 67.0                 ;# command bus, crossbar, ring feed
set south_margin 4.0
set channel 4.0                       ;# between neighbouring tiles
# The ring feed's 522 wires climb from the strip to u_tile0's west pins in
# the channel west of that tile, which is therefore wider.
set ring_channel 10.0
set east_margin 4.0
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
# Tiles sit on both the placement grid and the M4 and M5 track grid, so
# that their pins line up with the top's tracks and the block's pins.
set tile_grid_x 0.432
set tile_grid_y 2.16
# Register groups of the top and where they stand. The sequencer interface
# with the counters, and the AHB port with its synchronizers, fill the
# control column at the west edge, each next to its pins. The copy of the
# bank-stall flag that feeds the counters stands with them, because their
# carry chain leaves no time for the strip's wire ahead of it. Each region's
# reset pipeline flop stands in that region. The command bus's register
# stage stands in a pocket at mid-block, so that no tile is more than half
# the row away from it. The ring-close register sits at the strip's east
# end next to u_tile7.
# The decode, the scoreboard, the pass engine, the mask buffer, the crossbar
# and the status stage are left to the placer, which puts them along the
# strip by their wires. Held in the column, the decode and scoreboard
# registers piled against its east edge, and their wires overflowed the
# corner of the column and the strip. Any region for the crossbar piles its
# lanes against the region's walls, because each lane's legs pull it
# towards its own tile. One of 200 um at the legs' centre overflowed 12,221
# gcell edges.
set regions {
  {name sequencer area column_low  patterns {u_seq_if.* u_rst_sync.* u_regs.u_csr.*
                                             bank_stall_q* column_rst_q*}}
  {name ahb       area column_high patterns {u_regs.u_ahb.* u_regs.u_fabric_reset_sync.* u_regs.u_core_flag_sync.*}}
  {name command   area middle      patterns {u_cmd_bus.* strip_rst_q*}}
  {name close     area east        patterns {u_ring_feed.* ring_rst_q*}}
}
set column_split 185.0                ;# between the sequencer and AHB parts
set command_width 24.0
set close_width 40.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
# Rows stop this far from each tile. Across x that is half a channel, so
# the channels between tiles hold no rows and carry only the ring hops.
set tile_halo_x 2.16
set tile_halo_y 0.54

# PINS
set west_layer M4
set edge_layer M5
set track_offset 0.012
set track_pitch 0.048
set pin_spacing 2                     ;# tracks between neighbouring west pins
set clock_port clk_i
set fabric_clock_port hclk_i
set south_middle_ports {scan_en_i test_mode_i}
set west_regions {
  {ports {seq_*}                                  low 40.0  high 180.0}
  {ports {ahb_* hresetn_i hclk_i}                 low 190.0 high 250.0}
  {ports {rst_ni top_chains}                      low 8.0   high 36.0}
}

# The top's own chains take the scan bits above the tiles' (the tile's chain
# count times eight). The last of them is the fabric chain, the others the
# core's.
proc top_scan_chains {} {
  set block [ord::get_db_block]
  set bits 0
  foreach port [$block getBTerms] {
    if {[string match {scan_in_i\[*\]} [$port getName]]} {
      incr bits
    }
  }
  set per_tile 0
  foreach term [[[ord::get_db] findMaster $::tile_master] getMTerms] {
    if {[string match {scan_in_i*} [$term getName]]} {
      incr per_tile
    }
  }
  set first [expr {$::tile_count * $per_tile}]
  if {$bits - $first < 2} {
    error "$bits scan bits leave no core and fabric chains above the tiles' $first"
  }
  set chains {}
  for {set bit $first} {$bit < $bits} {incr bit} {
    lappend chains $bit
  }
  return $chains
}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# POWER GRID
set supply_pin_layer M6               ;# the tiles' supply pins
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.0
set m89_width 1.6
set pair_gap 2.6                      ;# M8 from VDD to VSS of one pair
set m8_pitch 20.8
set m8_offset 1.0
set band_m8_pitch 5.2                 ;# over the SRAM band
set sram_band_height 90.0             ;# centred on the tiles
set m9_pitch 10.0
set m9_offset 1.0
set pad_size 16.0                     ;# bump pad footprint, one rail
set pad_pitch 50.0                    ;# between pads of one rail

# PLACEMENT
# The top's cells take about a tenth of its rows. At 0.45 the mask buffer,
# the engine and the crossbar packed into the strip's west half, with 4,183
# gcell edges over capacity. At 0.25 the crossbar's lanes spread towards
# their tiles and the crossbar centres on its legs.
set place_density 0.25
set crossbar_cells u_crossbar.*
set crossbar_tolerance 40.0           ;# um between its registers' median and its legs' centre
set dont_use $::env(DONT_USE)

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 30                 ;# ps, port registers within 30 ps of the mean
set tile_clock_lag_buffer BUFx2_ASAP7_75t_R
set tile_clock_lag_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                          BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set tile_clock_tolerance 10           ;# ps, tiles' mean arrival against the top's
# The clock stage levels the tiles on placement estimates, which read the
# top's mean about 30 ps later than extraction does. On the extracted P26
# the tiles' registers lay 4 to 18 ps after the top's mean, and flat timing
# kept +1.9 ps at SS (P27: -2.8 ps). The tiles are therefore aimed this much
# ahead of the top's mean, the middle of that spread.
set tile_clock_aim 11
set tile_clock_lag_limit 8            ;# buffers a tile

# REPAIR
# Flat timing reads hold inside a tile a few picoseconds worse than its
# model does, so the top keeps more hold margin than the tile.
set setup_margin 10
set hold_margin 15

# RING FEED
# Lanes in y and climbs in x, in um, for flow/top/ring_feed.tcl.
set ring_lane_low 8.0
set ring_lane_high 50.0
set ring_climb_low 12.0
set ring_climb_high 44.0
set ring_step 90.0                    ;# um between repeaters along a lane
set ring_repeater_cell BUFx6f_ASAP7_75t_R

# HELD PORTS
# Case analysis holds these in both modes, so their trees are built by
# flow/top/held_nets.tcl. Each level groups its loads by place, at most
# count of them within span um, under one buffer.
set held_ports {scan_en_i test_mode_i}
set held_levels {
  {cell BUFx8_ASAP7_75t_R count 32 span 40}
  {cell BUFx12f_ASAP7_75t_R count 8 span 120}
  {cell BUFx12f_ASAP7_75t_R count 6 span 240}
  {cell BUFx12f_ASAP7_75t_R count 6 span 600}
}
set held_root_cell BUFx12f_ASAP7_75t_R
set held_root_count 6
set held_repeater_cell BUFx12f_ASAP7_75t_R
set held_reach 100.0                  ;# um of wire from a buffer to its farthest load
set held_slew_margin 0.10             ;# of each load's limit

# ROUTING AND FILL
# The global router keeps a share of each layer free for pin access and
# for the detailed router. M2 also carries the rails.
set routing_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.3 M6 0.3 M7 0.3}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

proc apply_layer_settings {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use
}

# The top reads the tiles' timing views beside the kit's cells. With two
# corners, hold repair sees the fast corner next to the slow one.
proc load_top_stage {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [kit_liberty $corner] {
        read_liberty -corner $corner $file
      }
      read_liberty -corner $corner $::env(TILE_VIEWS)/${::tile_master}_$corner.lib
    }
  } else {
    read_kit_liberty $corners
    read_liberty $::env(TILE_VIEWS)/${::tile_master}_$corners.lib
  }
  read_db $::env(STAGE_IN)
  read_constraints $::env(SDC_FUNC)
  source $::kit/setRC.tcl
  apply_layer_settings
}

# RISK PATHS
# The plan's named paths at the top, by their ends.
set risk_paths {
  {name ring_feed from {reg u_crossbar.g_in*} to {pin u_tile0/ring_in_*}}
  {name xbar_src_leg from {master vperm_tile} through u_tile*/xbar_src_* to {reg u_crossbar*}}
  {name xbar_dst_leg from {reg u_crossbar*} to {pin u_tile*/xbar_dst_*_i*}}
  {name cmd_to_midblock from {reg u_engine*} to {reg u_cmd_bus*}}
  {name cmd_to_tiles from {reg u_cmd_bus*} to {pin u_tile*/cmd_*}}
  {name sts_from_tiles from {master vperm_tile} through u_tile*/sts_* to {reg u_status_bus*}}
  {name ring_close from {master vperm_tile} through u_tile7/ring_out_* to {reg u_ring_feed*}}
  {name seq_inputs from {port seq_*_i} to {reg *}}
  {name seq_outputs from {reg *} to {port seq_*_o}}
  {name ahb_inputs from {port ahb_*_i} to {reg *}}
  {name ahb_outputs from {reg *} to {port ahb_*_o}}
  {name ex_ports_in from {port ex_*_i} to {pin u_tile*/ex_*_i*}}
  {name ex_ports_out from {master vperm_tile} to {port ex_*_o}}
  {name lsu_ports_in from {port lsu_*_i} to {pin u_tile*/lsu_*_i*}}
  {name lsu_ports_out from {master vperm_tile} to {port lsu_*_o}}
}
