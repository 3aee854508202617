// Counts, by requester, the workload's bank-stall cycles from the held-off flags of every tile.

module stall_breakdown_tile (
  input held_read0,
  input held_read1,
  input held_lane_write,
  input held_load_write,
  input held_store,
  input held_permute_read,
  input held_permute_write,
  output [6:0] held
);

  assign held = {held_permute_write, held_permute_read, held_store, held_load_write,
                 held_lane_write, held_read1, held_read0};

endmodule


module stall_breakdown;
  localparam int TILES      = 8;
  localparam int REQUESTERS = 7;
  localparam int LAG        = 4;   // tile status, status bus, its OR, top register, then the counter

  wire [REQUESTERS-1:0] held [TILES];

  assign held[0] = vperm_tb.dut.u_tile0.u_stall_breakdown.held;
  assign held[1] = vperm_tb.dut.u_tile1.u_stall_breakdown.held;
  assign held[2] = vperm_tb.dut.u_tile2.u_stall_breakdown.held;
  assign held[3] = vperm_tb.dut.u_tile3.u_stall_breakdown.held;
  assign held[4] = vperm_tb.dut.u_tile4.u_stall_breakdown.held;
  assign held[5] = vperm_tb.dut.u_tile5.u_stall_breakdown.held;
  assign held[6] = vperm_tb.dut.u_tile6.u_stall_breakdown.held;
  assign held[7] = vperm_tb.dut.u_tile7.u_stall_breakdown.held;

  wire counters_clear  = vperm_tb.dut.u_regs.u_csr.clear_counters;
  wire counters_enable = vperm_tb.dut.u_regs.u_csr.enable_q;
  wire core_reset_n    = vperm_tb.dut.u_regs.u_csr.rst_ni;

  string names [REQUESTERS] = '{"held_read0", "held_read1", "held_lane_write", "held_load_write",
                                "held_store", "held_permute_read", "held_permute_write"};

  logic [REQUESTERS*TILES-1:0] delayed [LAG];
  longint unsigned             delayed_cycle [LAG];
  longint unsigned             any_tile [REQUESTERS];
  longint unsigned             alone [REQUESTERS];      // the only requester held in any tile
  longint unsigned             by_tile [REQUESTERS][TILES];
  longint unsigned             total;
  longint unsigned             window;
  longint unsigned             unknown;
  bit                          trace;
  bit                          reported = 1'b0;

  // +stall_trace lists every counted stall cycle with the flags of each held tile
  initial trace = $test$plusargs("stall_trace");

  function automatic string tiles_text(logic [REQUESTERS*TILES-1:0] flags);
    string text;
    text = "";
    for (int t = 0; t < TILES; t++)
      if (flags[t * REQUESTERS +: REQUESTERS] != '0)
        text = {text, $sformatf(" tile %0d %07b", t, flags[t * REQUESTERS +: REQUESTERS])};
    return text;
  endfunction

  // SAMPLE AND COUNT
  always @(posedge vperm_tb.clk_i) begin
    logic [REQUESTERS*TILES-1:0] now;
    logic [REQUESTERS*TILES-1:0] counted;
    longint unsigned             counted_cycle;
    bit [REQUESTERS-1:0]         requesters;

    for (int t = 0; t < TILES; t++)
      now[t * REQUESTERS +: REQUESTERS] = held[t];
    counted = delayed[LAG - 1];
    counted_cycle = delayed_cycle[LAG - 1];
    for (int k = LAG - 1; k > 0; k--) begin
      delayed[k] = delayed[k - 1];
      delayed_cycle[k] = delayed_cycle[k - 1];
    end
    delayed[0] = now;
    delayed_cycle[0] = vperm_tb.cycle;

    if (!core_reset_n || counters_clear) begin
      any_tile = '{default: 0};
      alone = '{default: 0};
      by_tile = '{default: '{default: 0}};
      total = 0;
      window = 0;
      unknown = 0;
    end else if (counters_enable) begin
      window++;
      if ($isunknown(counted))
        unknown++;
      requesters = '0;
      for (int r = 0; r < REQUESTERS; r++)
        for (int t = 0; t < TILES; t++)
          if (counted[t * REQUESTERS + r] === 1'b1) begin
            requesters[r] = 1'b1;
            by_tile[r][t]++;
          end
      total += longint'(requesters != '0);
      for (int r = 0; r < REQUESTERS; r++) begin
        any_tile[r] += longint'(requesters[r]);
        alone[r] += longint'(requesters == (REQUESTERS'(1) << r));
      end
      if (trace && !reported && requesters != '0)
        $display("stall trace: cycle %0d%s", counted_cycle, tiles_text(counted));
    end
  end

  // REPORT
  // Printed when the workload has read STALL_CYCLES with the counters stopped.
  always @(posedge vperm_tb.stall_register_valid) begin
    string row;
    reported = 1'b1;
    $display("stall breakdown: %0d counted cycles, %0d with some requester held, STALL_CYCLES %0d, CYCLES %0d, %0d cycles with an unknown flag",
             window, total, vperm_tb.stall_register_stalls, vperm_tb.stall_register_cycles, unknown);
    for (int r = 0; r < REQUESTERS; r++) begin
      row = $sformatf("stall breakdown %-18s any tile %5d alone %5d by tile", names[r], any_tile[r], alone[r]);
      for (int t = 0; t < TILES; t++)
        row = {row, $sformatf(" %4d", by_tile[r][t])};
      $display("%s", row);
    end
  end

endmodule

bind vperm_tile stall_breakdown_tile u_stall_breakdown (
  .held_read0         (held_read0),
  .held_read1         (held_read1),
  .held_lane_write    (held_lane_write),
  .held_load_write    (held_load_write),
  .held_store         (held_store),
  .held_permute_read  (held_permute_read),
  .held_permute_write (held_permute_write),
  .held               ()
);

bind vperm_tb stall_breakdown u_stall_breakdown ();
