// PROBE
// Requesters a tile holds off in the cycle, by the definition of the interface document (Registers),
// restated: a requester counts when it is held at its interface and its oldest request was refused
// its bank by another requester in this cycle or in the cycle before. Computed from the tile's ports
// and the request, offer and grant wires beside its arbiter and queues, never from the tile's own
// held-off flags.
module vperm_stall_probe (
  input        clk_i,
  input        rst_ni,

  input        ex_rd0_req_valid_i,
  input        ex_rd0_req_ready_o,
  input  [3:0] read0_request,
  input        read0_grant,
  input        ex_rd1_req_valid_i,
  input        ex_rd1_req_ready_o,
  input  [3:0] read1_request,
  input        read1_grant,
  input        ex_wr_valid_i,
  input        ex_wr_ready_o,
  input  [3:0] lane_write_offer,
  input  [3:0] lane_write_grant,
  input        lsu_ld_valid_i,
  input        lsu_ld_ready_o,
  input  [3:0] load_write_request,
  input        load_write_grant,
  input        xbar_dst_valid_i,
  input        xbar_dst_ready_o,
  input        permute_write_full,
  input  [3:0] permute_write_offer,
  input  [3:0] permute_write_grant,
  input        lsu_st_req_valid_i,
  input        lsu_st_req_ready_o,
  input  [3:0] store_oldest_request,
  input  [3:0] store_grant,
  input        queue_valid,
  input        permute_read_full,
  input  [3:0] permute_read_oldest_request,
  input  [3:0] permute_read_grant,
  input  [3:0] bank_req,

  // response readies and the tile's reported flag, for the port-hold check
  input        ex_rd0_rsp_ready_i,
  input        ex_rd1_rsp_ready_i,
  input        lsu_st_rsp_ready_i,
  input        sts_bank_stall_o,

  // occupancy from port handshakes
  input        cmd_valid_i,
  input        cmd_op_i,
  input        sts_cmd_pop_o,
  input        sts_xbar_done_o,
  input        xbar_src_valid_o,
  input        xbar_src_ready_i,
  input        ring_in_valid_i,
  input        ring_in_last_i,
  input        sts_round_done_o,

  output [6:0] held,
  output [4:0] port_held,      // lane and load/store ports held with every response ready high
  output       port_flag,      // sts_bank_stall_o, the tile's report of the cycle before
  output       write_back,
  output [63:0] occupancy
);

  // HELD OFF
  // In-order requesters and the out-of-order writers are refused when a bank they ask for is taken
  // and they get none. The store and permute reads free their entries in request order, so only
  // their oldest entry counts. A port's ready is a register loaded with the occupancy after the
  // previous cycle's grants, so the refusal that fills a buffer comes one cycle ahead of the hold:
  // a held requester counts when it was refused in this cycle or in the one before.
  wire [6:0] full = {queue_valid & permute_read_full,
                     lsu_st_req_valid_i & ~lsu_st_req_ready_o,
                     xbar_dst_valid_i & permute_write_full,
                     lsu_ld_valid_i & ~lsu_ld_ready_o,
                     ex_wr_valid_i & ~ex_wr_ready_o,
                     ex_rd1_req_valid_i & ~ex_rd1_req_ready_o,
                     ex_rd0_req_valid_i & ~ex_rd0_req_ready_o};
  wire [6:0] refused = {|(permute_read_oldest_request & bank_req) & ~|(permute_read_oldest_request & permute_read_grant),
                        |(store_oldest_request & bank_req) & ~|(store_oldest_request & store_grant),
                        |(permute_write_offer & bank_req) & ~|permute_write_grant,
                        |(load_write_request & bank_req) & ~load_write_grant,
                        |(lane_write_offer & bank_req) & ~|lane_write_grant,
                        |(read1_request & bank_req) & ~read1_grant,
                        |(read0_request & bank_req) & ~read0_grant};
  reg  [6:0] refused_before;

  always @(posedge clk_i) begin
    if (!rst_ni)
      refused_before <= 7'd0;
    else
      refused_before <= refused;
  end

  assign held = full & (refused | refused_before);

  // PORT HOLDS
  // Lane and load/store ports with valid high and ready low while every response ready of the tile
  // is high, so that no response credit holds a read port. Each such cycle is a bank stall when the
  // hold comes from a bank conflict, and the count module compares it with the tile's report.
  wire responses_ready = ex_rd0_rsp_ready_i & ex_rd1_rsp_ready_i & lsu_st_rsp_ready_i;
  assign port_held = {5{responses_ready}} & {full[5], full[3], full[2], full[1], full[0]};   // lsu_st, lsu_ld, ex_wr, ex_rd1, ex_rd0
  assign port_flag = sts_bank_stall_o;

  // OCCUPANCY
  // Requests handshaken and not yet granted, commands in the FIFO, PREADs popped and not yet sent,
  // and crossbar elements not yet reported retired.
  int requests [5];              // read0, read1, lane write, load write, store read
  int commands;
  int preads;
  int elements;
  bit command_op [$];
  bit last_segment;
  bit writing_back;

  // WRITE-BACK WINDOW
  // From the cycle after the last segment leaves the ring register until the round status pulse
  assign write_back = writing_back;

  assign occupancy = {8'(elements), 8'(preads), 8'(commands), 8'(requests[4]), 8'(requests[3]), 8'(requests[2]),
                      8'(requests[1]), 8'(requests[0])};

  always @(posedge clk_i) begin
    if (!rst_ni) begin
      requests = '{default: 0};
      commands = 0;
      preads = 0;
      elements = 0;
      command_op.delete();
      last_segment = 1'b0;
      writing_back = 1'b0;
    end else begin
      if (sts_round_done_o)
        writing_back = 1'b0;
      else if (last_segment)
        writing_back = 1'b1;
      last_segment = ring_in_valid_i & ring_in_last_i;
      requests[0] += int'(ex_rd0_req_valid_i & ex_rd0_req_ready_o) - int'(read0_grant);
      requests[1] += int'(ex_rd1_req_valid_i & ex_rd1_req_ready_o) - int'(read1_grant);
      requests[2] += int'(ex_wr_valid_i & ex_wr_ready_o) - int'(|lane_write_grant);
      requests[3] += int'(lsu_ld_valid_i & lsu_ld_ready_o) - int'(load_write_grant);
      requests[4] += int'(lsu_st_req_valid_i & lsu_st_req_ready_o) - $countones(store_grant);
      if (cmd_valid_i)
        command_op.push_back(cmd_op_i);
      if (sts_cmd_pop_o && command_op.size() != 0) begin
        commands--;
        preads += int'(command_op.pop_front() == 1'b0);
      end
      commands += int'(cmd_valid_i);
      preads -= int'(xbar_src_valid_o & xbar_src_ready_i);
      elements += int'(xbar_dst_valid_i & xbar_dst_ready_o) - int'(sts_xbar_done_o);
    end
  end

endmodule


// COUNT
// Mirrors STALL_CYCLES from the probes: the held-off flag of every tile, four cycles late, counted
// while the counters run and cleared with them. The workload run reads STALL_CYCLES and the two
// totals must agree exactly.
module vperm_stall_count;
  localparam int TILES      = 8;
  localparam int REQUESTERS = 7;
  localparam int LAG        = 4;   // tile flag, tile status register, mid-block, top status, counter

  wire [REQUESTERS-1:0] held [TILES];
  wire [63:0]           occupancy [TILES];
  wire [TILES-1:0]      write_back;
  wire [4:0]            port_held [TILES];
  wire [TILES-1:0]      port_flag;

  assign held[0] = vperm_tb.dut.u_tile0.u_stall_probe.held;
  assign held[1] = vperm_tb.dut.u_tile1.u_stall_probe.held;
  assign held[2] = vperm_tb.dut.u_tile2.u_stall_probe.held;
  assign held[3] = vperm_tb.dut.u_tile3.u_stall_probe.held;
  assign held[4] = vperm_tb.dut.u_tile4.u_stall_probe.held;
  assign held[5] = vperm_tb.dut.u_tile5.u_stall_probe.held;
  assign held[6] = vperm_tb.dut.u_tile6.u_stall_probe.held;
  assign held[7] = vperm_tb.dut.u_tile7.u_stall_probe.held;

  assign occupancy[0] = vperm_tb.dut.u_tile0.u_stall_probe.occupancy;
  assign occupancy[1] = vperm_tb.dut.u_tile1.u_stall_probe.occupancy;
  assign occupancy[2] = vperm_tb.dut.u_tile2.u_stall_probe.occupancy;
  assign occupancy[3] = vperm_tb.dut.u_tile3.u_stall_probe.occupancy;
  assign occupancy[4] = vperm_tb.dut.u_tile4.u_stall_probe.occupancy;
  assign occupancy[5] = vperm_tb.dut.u_tile5.u_stall_probe.occupancy;
  assign occupancy[6] = vperm_tb.dut.u_tile6.u_stall_probe.occupancy;
  assign occupancy[7] = vperm_tb.dut.u_tile7.u_stall_probe.occupancy;

  assign port_held[0] = vperm_tb.dut.u_tile0.u_stall_probe.port_held;
  assign port_held[1] = vperm_tb.dut.u_tile1.u_stall_probe.port_held;
  assign port_held[2] = vperm_tb.dut.u_tile2.u_stall_probe.port_held;
  assign port_held[3] = vperm_tb.dut.u_tile3.u_stall_probe.port_held;
  assign port_held[4] = vperm_tb.dut.u_tile4.u_stall_probe.port_held;
  assign port_held[5] = vperm_tb.dut.u_tile5.u_stall_probe.port_held;
  assign port_held[6] = vperm_tb.dut.u_tile6.u_stall_probe.port_held;
  assign port_held[7] = vperm_tb.dut.u_tile7.u_stall_probe.port_held;
  assign port_flag[0] = vperm_tb.dut.u_tile0.u_stall_probe.port_flag;
  assign port_flag[1] = vperm_tb.dut.u_tile1.u_stall_probe.port_flag;
  assign port_flag[2] = vperm_tb.dut.u_tile2.u_stall_probe.port_flag;
  assign port_flag[3] = vperm_tb.dut.u_tile3.u_stall_probe.port_flag;
  assign port_flag[4] = vperm_tb.dut.u_tile4.u_stall_probe.port_flag;
  assign port_flag[5] = vperm_tb.dut.u_tile5.u_stall_probe.port_flag;
  assign port_flag[6] = vperm_tb.dut.u_tile6.u_stall_probe.port_flag;
  assign port_flag[7] = vperm_tb.dut.u_tile7.u_stall_probe.port_flag;

  assign write_back[0] = vperm_tb.dut.u_tile0.u_stall_probe.write_back;
  assign write_back[1] = vperm_tb.dut.u_tile1.u_stall_probe.write_back;
  assign write_back[2] = vperm_tb.dut.u_tile2.u_stall_probe.write_back;
  assign write_back[3] = vperm_tb.dut.u_tile3.u_stall_probe.write_back;
  assign write_back[4] = vperm_tb.dut.u_tile4.u_stall_probe.write_back;
  assign write_back[5] = vperm_tb.dut.u_tile5.u_stall_probe.write_back;
  assign write_back[6] = vperm_tb.dut.u_tile6.u_stall_probe.write_back;
  assign write_back[7] = vperm_tb.dut.u_tile7.u_stall_probe.write_back;

  wire counters_clear  = vperm_tb.dut.u_regs.u_csr.clear_counters;
  wire counters_enable = vperm_tb.dut.u_regs.u_csr.enable_q;
  wire core_reset_n    = vperm_tb.dut.u_regs.u_csr.rst_ni;

  string names [REQUESTERS] = '{"ex_rd0", "ex_rd1", "ex_wr", "lsu_ld", "permute write", "lsu_st", "permute read"};

  bit [REQUESTERS*TILES-1:0] delayed [LAG];
  bit [TILES-1:0]            delayed_write_back [LAG];
  longint unsigned           permute_write_in_write_back;
  longint unsigned           by_tile [REQUESTERS][TILES];
  longint unsigned           by_requester [REQUESTERS];
  longint unsigned           total;
  longint unsigned           window;
  int                        worst;
  longint unsigned           worst_cycle;
  string                     worst_text;
  bit                        unknown_seen = 1'b0;
  string                     port_names [5] = '{"ex_rd0", "ex_rd1", "ex_wr", "lsu_ld", "lsu_st"};
  bit [4:0]                  port_held_before [TILES] = '{default: 5'd0};
  longint unsigned           port_holds [5] = '{default: 0};   // held cycles of each port over every tile
  longint unsigned           port_misses = 0;     // of them, without the tile's flag one cycle later
  longint unsigned           store_unreported = 0;   // lsu_st alone held, without the flag

  // requests waiting for a bank by port, command FIFO, PREADs in the window, elements not retired
  function automatic string occupancy_text(int t);
    bit [63:0] o;
    o = occupancy[t];
    return $sformatf("ex_rd0 %0d ex_rd1 %0d ex_wr %0d lsu_ld %0d lsu_st %0d, command FIFO %0d, PREADs in the window %0d, crossbar elements not retired %0d",
                     $signed(o[7:0]), $signed(o[15:8]), $signed(o[23:16]), $signed(o[31:24]), $signed(o[39:32]),
                     $signed(o[47:40]), $signed(o[55:48]), $signed(o[63:56]));
  endfunction

  initial vperm_tb.stall_count_bound = 1'b1;

  always @(posedge vperm_tb.clk_i) begin
    logic [REQUESTERS*TILES-1:0] now;
    bit [REQUESTERS*TILES-1:0] counted;
    bit [TILES-1:0] counted_write_back;
    bit in_window;
    int held_now;
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++)
      now[t * REQUESTERS +: REQUESTERS] = held[t];
    counted = delayed[LAG - 1];
    counted_write_back = delayed_write_back[LAG - 1];
    /*verilator unroll_disable*/
    for (int k = LAG - 1; k > 0; k--) begin
      delayed[k] = delayed[k - 1];
      delayed_write_back[k] = delayed_write_back[k - 1];
    end
    delayed[0] = now;
    delayed_write_back[0] = write_back;

    // A wire that the bind names and the tile lacks is left floating, so every probed value must be known.
    if (core_reset_n && $isunknown(now) && !unknown_seen) begin
      unknown_seen = 1'b1;
      vperm_tb.fail("stall count", $sformatf("a probed wire is unknown in cycle %0d (held %b): the tile lacks a wire that the bind names",
                    vperm_tb.cycle, now));
    end

    if (!core_reset_n || counters_clear) begin
      by_tile = '{default: '{default: 0}};
      by_requester = '{default: 0};
      permute_write_in_write_back = 0;
      total = 0;
      window = 0;
      worst = 0;
      worst_cycle = 0;
      worst_text = "";
    end else if (counters_enable) begin
      window++;
      total += longint'(counted != 0);
      /*verilator unroll_disable*/
      for (int r = 0; r < REQUESTERS; r++) begin
        bit any;
        any = 1'b0;
        /*verilator unroll_disable*/
        for (int t = 0; t < TILES; t++) begin
          by_tile[r][t] += longint'(counted[t * REQUESTERS + r]);
          any |= counted[t * REQUESTERS + r];
        end
        by_requester[r] += longint'(any);
      end
      // permute write held off in some tile that is writing back its slots
      in_window = 1'b0;
      /*verilator unroll_disable*/
      for (int t = 0; t < TILES; t++)
        in_window |= counted[t * REQUESTERS + 4] & counted_write_back[t];
      permute_write_in_write_back += longint'(in_window);
      held_now = $countones(now);
      if (held_now > worst) begin
        worst = held_now;
        worst_cycle = vperm_tb.cycle;
        worst_text = "";
        /*verilator unroll_disable*/
        for (int t = 0; t < TILES; t++)
          worst_text = {worst_text, $sformatf("\n  tile %0d held %07b, waiting for a bank %s", t, held[t], occupancy_text(t))};
      end
    end
  end

  // PORT HOLDS, CYCLE BY CYCLE
  // Every cycle in which a tile's ex_rd0, ex_rd1, ex_wr or lsu_ld port is held (valid high, ready
  // low, every response ready high) must be reported on that tile's sts_bank_stall_o in the next
  // cycle, over the whole run out of reset, counters enabled or not. Each of these frees at most one
  // request a cycle, so a full buffer behind a served request cannot stay full: a hold follows a
  // cycle in which the oldest request was refused, which the rule counts. The lsu_st port is only
  // counted here and not judged: its entries are read several banks a cycle and freed in request
  // order, so a refusal of a younger entry can fill it two or more cycles later while its oldest
  // entry is not refused, and the rule does not count that hold.
  always @(posedge vperm_tb.clk_i) begin
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++) begin
      if (core_reset_n && port_held_before[t] != 5'd0) begin
        /*verilator unroll_disable*/
        for (int p = 0; p < 5; p++)
          port_holds[p] += longint'(port_held_before[t][p]);
        if (port_flag[t] !== 1'b1 && port_held_before[t][4] && port_held_before[t][3:0] == 4'd0)
          store_unreported++;
        else if (port_flag[t] !== 1'b1) begin
          port_misses++;
          if (port_misses <= 4)
            vperm_tb.fail("sts_bank_stall_o", $sformatf("tile %0d: port held (%s) in cycle %0d, no bank stall reported in the next cycle; waiting for a bank %s",
                          t, held_ports_text(port_held_before[t]), vperm_tb.cycle - 1, occupancy_text(t)));
        end
      end
      port_held_before[t] = core_reset_n ? port_held[t] : 5'd0;
    end
  end

  function automatic string held_ports_text(bit [4:0] ports);
    string text;
    text = "";
    /*verilator unroll_disable*/
    for (int p = 0; p < 5; p++)
      if (ports[p])
        text = {text, (text == "") ? "" : " ", port_names[p]};
    return text;
  endfunction

  final begin
    $display("independent stall count at the end of the run: port holds ex_rd0 %0d ex_rd1 %0d ex_wr %0d lsu_ld %0d lsu_st %0d (tile-cycles), %0d judged without the tile's flag, lsu_st alone without it %0d (not judged)",
             port_holds[0], port_holds[1], port_holds[2], port_holds[3], port_holds[4], port_misses, store_unreported);
  end

  // Judged when the workload run has read STALL_CYCLES with the counters frozen.
  always @(posedge vperm_tb.stall_register_valid) begin
    string row;
    $display("independent stall count over %0d counted cycles: %0d cycles with some requester held off",
             window, total);
    /*verilator unroll_disable*/
    for (int r = 0; r < REQUESTERS; r++) begin
      row = $sformatf("independent stall count %-13s any tile %5d, by tile", names[r], by_requester[r]);
      /*verilator unroll_disable*/
      for (int t = 0; t < TILES; t++)
        row = {row, $sformatf(" %4d", by_tile[r][t])};
      $display("%s", row);
    end
    $display("independent stall count: permute write held off in some tile's write-back window in %0d of its %0d cycles",
             permute_write_in_write_back, by_requester[4]);
    $display("independent stall count: most requesters held off in one cycle %0d, in cycle %0d; occupancy then:%s",
             worst, worst_cycle, worst_text);
    $display("independent stall count: lane and load/store port holds so far ex_rd0 %0d ex_rd1 %0d ex_wr %0d lsu_ld %0d lsu_st %0d (tile-cycles), %0d without the tile's flag",
             port_holds[0], port_holds[1], port_holds[2], port_holds[3], port_holds[4], port_misses);
    $display("independent stall count: lsu_st alone held without the tile's flag in %0d tile-cycles so far (not judged)",
             store_unreported);
    if (window != vperm_tb.stall_register_cycles)
      vperm_tb.fail("CYCLES", $sformatf("independent count ran %0d cycles, CYCLES reads %0d", window,
                    vperm_tb.stall_register_cycles));
    if (total != vperm_tb.stall_register_stalls)
      vperm_tb.fail("STALL_CYCLES", $sformatf("independent count %0d, STALL_CYCLES %0d", total,
                    vperm_tb.stall_register_stalls));
    else
      $display("independent stall count equals STALL_CYCLES (%0d)", total);
  end

endmodule

bind vperm_tile vperm_stall_probe u_stall_probe (
  .clk_i                       (clk_i),
  .rst_ni                      (rst_ni),
  .ex_rd0_req_valid_i          (ex_rd0_req_valid_i),
  .ex_rd0_req_ready_o          (ex_rd0_req_ready_o),
  .read0_request               (read0_request),
  .read0_grant                 (read0_grant),
  .ex_rd1_req_valid_i          (ex_rd1_req_valid_i),
  .ex_rd1_req_ready_o          (ex_rd1_req_ready_o),
  .read1_request               (read1_request),
  .read1_grant                 (read1_grant),
  .ex_wr_valid_i               (ex_wr_valid_i),
  .ex_wr_ready_o               (ex_wr_ready_o),
  .lane_write_offer            (lane_write_offer),
  .lane_write_grant            (lane_write_grant),
  .lsu_ld_valid_i              (lsu_ld_valid_i),
  .lsu_ld_ready_o              (lsu_ld_ready_o),
  .load_write_request          (load_write_request),
  .load_write_grant            (load_write_grant),
  .xbar_dst_valid_i            (xbar_dst_valid_i),
  .xbar_dst_ready_o            (xbar_dst_ready_o),
  .permute_write_full          (permute_write_full),
  .permute_write_offer         (permute_write_offer),
  .permute_write_grant         (permute_write_grant),
  .lsu_st_req_valid_i          (lsu_st_req_valid_i),
  .lsu_st_req_ready_o          (lsu_st_req_ready_o),
  .store_oldest_request        (store_oldest_request),
  .store_grant                 (store_grant),
  .queue_valid                 (queue_valid),
  .permute_read_full           (permute_read_full),
  .permute_read_oldest_request (permute_read_oldest_request),
  .permute_read_grant          (permute_read_grant),
  .bank_req                    (bank_req),
  .ex_rd0_rsp_ready_i          (ex_rd0_rsp_ready_i),
  .ex_rd1_rsp_ready_i          (ex_rd1_rsp_ready_i),
  .lsu_st_rsp_ready_i          (lsu_st_rsp_ready_i),
  .sts_bank_stall_o            (sts_bank_stall_o),
  .cmd_valid_i                 (cmd_valid_i),
  .cmd_op_i                    (cmd_op_i),
  .sts_cmd_pop_o               (sts_cmd_pop_o),
  .sts_xbar_done_o             (sts_xbar_done_o),
  .xbar_src_valid_o            (xbar_src_valid_o),
  .xbar_src_ready_i            (xbar_src_ready_i),
  .ring_in_valid_i             (ring_in_valid_i),
  .ring_in_last_i              (ring_in_last_i),
  .sts_round_done_o            (sts_round_done_o),
  .held                        (),
  .port_held                   (),
  .port_flag                   (),
  .write_back                  (),
  .occupancy                   ()
);

bind vperm_tb vperm_stall_count u_stall_count ();
