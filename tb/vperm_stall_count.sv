// PROBE
// Requesters a tile holds off in the cycle, by the bank-stall rule of the interface document
// (Registers). A requester counts when it is held at its interface and its request was refused its
// bank by another requester in this cycle or in the one before: for the lane write and the permute
// write some entry asked and none was granted, and for the store and permute reads their oldest
// entry itself was refused. The store and permute reads free their entries in request order, so
// they also count when their oldest entry was late in the cycle before: its result not yet in, a
// refusal of it at least two cycles earlier, and for the permute read its push at least four cycles
// earlier. Computed from the tile's ports, the request, grant and bank request wires beside its
// arbiter, the arbiter's same-word holds, and a model of the store and permute read entries in push
// order, never from the tile's own held-off flags or refusal registers.
module vperm_stall_probe #(
  parameter int PERMUTE_READS = 14
) (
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
  input  [9:0] lsu_st_req_addr_i,
  input  [3:0] store_request,
  input  [3:0] store_grant,
  input  [3:0] store_hold,
  input        queue_valid,
  input        permute_read_full,
  input  [3:0] permute_read_request,
  input  [3:0] permute_read_grant,
  input  [PERMUTE_READS-1:0] permute_read_hold,
  input  [3:0] bank_req,

  // response readies and the tile's reported flag, for the port-hold check
  input        ex_rd0_rsp_ready_i,
  input        ex_rd1_rsp_ready_i,
  input        lsu_st_rsp_valid_o,
  input        lsu_st_rsp_ready_i,
  input        sts_bank_stall_o,

  // commands, crossbar source and ring, for the permute read entries and the occupancy
  input        cmd_valid_i,
  input        cmd_op_i,
  input  [4:0] cmd_src_reg_i,
  input  [4:0] cmd_row_i,
  input        cmd_zero_i,
  input        cmd_use_index_i,
  input        sts_cmd_pop_o,
  input        sts_xbar_done_o,
  input        xbar_src_valid_o,
  input        xbar_src_ready_i,
  input        ring_in_valid_i,
  input        ring_in_last_i,
  input        sts_round_done_o,

  output logic [6:0] held,        // of the cycle before
  output logic       unknown,     // a probed control wire was unknown in the cycle before
  output [4:0] port_held,         // lane and load/store ports held with every response ready high
  output logic store_quiet,       // the cycle before ended a run of STORE_QUIET quiet store cycles
  output       port_flag,         // sts_bank_stall_o, the tile's report of the cycle before
  output       write_back,
  output [63:0] occupancy
);

  localparam int STORES      = 4;
  localparam int BUFFER      = 2;   // store response and crossbar source buffers
  localparam int STORE_QUIET = 8;

  // ENTRY MODEL
  // One object for the store read and one for the permute read. A bank is offered the oldest entry
  // of that bank that waits for its read and is not held for the word order. An entry's place in
  // the ring, which indexes the arbiter's hold bits, is its push count modulo the depth. The result
  // is in two cycles after the grant, and the oldest entry leaves once its result is in, for the
  // permute read not before the fourth cycle after its push, and through a two-entry output buffer
  // when it has room. The buffer's occupancy follows from the pushes and the port's handshakes.
  typedef struct {
    int     place;
    int     bank;
    bit     skip;       // nothing to read, the result is in from the cycle after the push
    bit     buffered;   // leaves through the output buffer
    longint pushed;
    longint granted;    // -1 while it waits
    longint result_at;  // -1 while it waits
    longint refused;    // first refusal, -1 if none
  } entry_t;

  class read_entries;
    string  name;
    int     depth;
    bit     ripe_rule;         // a result leaves no earlier than the fourth cycle after its push
    bit     exact_requests;    // every bank with a waiting entry is requested
    entry_t entries [$];
    int     pushes;
    int     buffer_count;
    bit     started;
    bit     head_refused;
    bit     head_late;
    bit     head_refused_before;
    bit     head_late_before;

    function new(string name, int depth, bit ripe_rule, bit exact_requests);
      this.name = name;
      this.depth = depth;
      this.ripe_rule = ripe_rule;
      this.exact_requests = exact_requests;
      reset();
    endfunction

    function void reset();
      entries.delete();
      pushes = 0;
      buffer_count = 0;
      started = 1'b0;
      head_refused = 1'b0;
      head_late = 1'b0;
      head_refused_before = 1'b0;
      head_late_before = 1'b0;
    endfunction

    function void push(int bank, bit skip, bit buffered, longint at);
      entry_t entry;
      entry.place = pushes % depth;
      entry.bank = bank;
      entry.skip = skip;
      entry.buffered = buffered;
      entry.pushed = at;
      entry.granted = skip ? at : -1;
      entry.result_at = skip ? at + 1 : -1;
      entry.refused = -1;
      entries.push_back(entry);
      pushes++;
    endfunction

    function bit result_in(entry_t entry, longint t);
      return entry.result_at >= 0 && entry.result_at <= t;
    endfunction

    // One cycle t. Returns what disagrees with the tile's wires, or an empty string.
    function string step(longint t, logic ready, logic [3:0] request, logic [3:0] grant, logic [3:0] bank_req,
                         logic [15:0] hold, logic buffer_valid, logic buffer_pop);
      string problem;
      int selected;
      bit room;
      problem = "";
      head_refused_before = head_refused;
      head_late_before = head_late;

      // occupancy against the tile's readies
      if (started && ready !== (entries.size() < depth))
        problem = $sformatf("%s ready %b with %0d entries in the model", name, ready, entries.size());
      if (started && buffer_valid !== (buffer_count > 0))
        problem = $sformatf("%s output valid %b with %0d results in the model's buffer", name, buffer_valid, buffer_count);
      room = started && buffer_count < BUFFER;

      // oldest entry
      head_refused = 1'b0;
      head_late = entries.size() != 0 && entries[0].refused >= 0 && entries[0].refused <= t - 2
                  && !result_in(entries[0], t) && (!ripe_rule || entries[0].pushed <= t - 4);

      // offers, refusals and grants
      for (int k = 0; k < 4; k++) begin
        selected = -1;
        foreach (entries[e])
          if (entries[e].granted < 0 && entries[e].bank == k && !hold[entries[e].place]) begin
            selected = e;
            break;
          end
        if (request[k] === 1'b1 && selected < 0)
          problem = $sformatf("%s requests bank %0d with no entry of the model waiting there", name, k);
        if (exact_requests && request[k] === 1'b0 && selected >= 0)
          problem = $sformatf("%s does not request bank %0d, where the model's entry %0d waits", name, k, selected);
        if (selected >= 0 && request[k] && bank_req[k] && !grant[k]) begin
          if (entries[selected].refused < 0)
            entries[selected].refused = t;
          head_refused |= selected == 0;
        end
        if (selected >= 0 && grant[k]) begin
          entries[selected].granted = t;
          entries[selected].result_at = t + 2;
        end
      end

      // the oldest result leaves
      if (entries.size() != 0 && result_in(entries[0], t) && (!ripe_rule || entries[0].pushed <= t - 4)
          && (!entries[0].buffered || room)) begin
        buffer_count += int'(entries[0].buffered);
        void'(entries.pop_front());
      end
      buffer_count -= int'(buffer_pop === 1'b1);
      started = 1'b1;
      return problem;
    endfunction
  endclass

  function automatic int bank_of(bit [9:0] address);
    return (int'(address[4:0]) + int'(address[9:5]) + int'(address[9:5]) / 4 + int'(address[9:5]) / 16) % 4;
  endfunction

  // HELD AT THE INTERFACE
  wire [6:0] full = {queue_valid & permute_read_full,
                     lsu_st_req_valid_i & ~lsu_st_req_ready_o,
                     xbar_dst_valid_i & permute_write_full,
                     lsu_ld_valid_i & ~lsu_ld_ready_o,
                     ex_wr_valid_i & ~ex_wr_ready_o,
                     ex_rd1_req_valid_i & ~ex_rd1_req_ready_o,
                     ex_rd0_req_valid_i & ~ex_rd0_req_ready_o};

  // In-order requesters and the out-of-order writers are refused when a bank they ask for is taken
  // and they get none. A port's ready is a register loaded with the occupancy after the previous
  // cycle's grants, so the refusal that fills a buffer comes one cycle ahead of the hold.
  wire [4:0] refused = {|(permute_write_offer & bank_req) & ~|permute_write_grant,
                        |(load_write_request & bank_req) & ~load_write_grant,
                        |(lane_write_offer & bank_req) & ~|lane_write_grant,
                        |(read1_request & bank_req) & ~read1_grant,
                        |(read0_request & bank_req) & ~read0_grant};

  // The model runs in the clock edge's own step, so its verdict for a cycle is registered and
  // shown in the next one.
  read_entries store = new("store read", STORES, 1'b0, 1'b1);
  read_entries permute = new("permute read", PERMUTE_READS, 1'b1, 1'b0);

  typedef struct {
    bit       op;
    bit [9:0] address;
    bit       skip;
  } command_t;

  command_t        waiting [$];
  longint          cycle = 0;
  logic [4:0]      refused_before;
  int              quiet_run;
  int              model_problems = 0;
  bit              reset_seen = 1'b0;

  always @(posedge clk_i) begin
    command_t command;
    string    problem;
    string    store_problem;
    string    permute_problem;
    logic [6:0] held_now;
    // Nothing is judged before the tile's first reset, which starts its registers.
    if (rst_ni !== 1'b1 || !reset_seen) begin
      reset_seen |= rst_ni === 1'b0;
      store.reset();
      permute.reset();
      waiting.delete();
      refused_before = 5'd0;
      quiet_run = 0;
      held <= 7'd0;
      unknown <= 1'b0;
      store_quiet <= 1'b0;
    end else begin
      unknown <= $isunknown({full, refused, store_request, store_grant, store_hold, permute_read_request,
                             permute_read_grant, permute_read_hold, bank_req, lsu_st_rsp_valid_o,
                             lsu_st_rsp_ready_i, xbar_src_valid_o, xbar_src_ready_i, sts_cmd_pop_o, cmd_valid_i});

      // the command that entered the permute read entries in the cycle before
      problem = "";
      if (sts_cmd_pop_o === 1'b1) begin
        if (waiting.size() == 0)
          problem = "a command entered the permute read entries with none seen on the command port";
        else begin
          command = waiting.pop_front();
          permute.push(bank_of(command.address), command.skip, !command.op, cycle - 1);
        end
      end

      store_problem = store.step(cycle, lsu_st_req_ready_o, store_request, store_grant, bank_req, 16'(store_hold),
                                 lsu_st_rsp_valid_o, lsu_st_rsp_valid_o & lsu_st_rsp_ready_i);
      permute_problem = permute.step(cycle, ~permute_read_full, permute_read_request, permute_read_grant, bank_req,
                                     16'(permute_read_hold), xbar_src_valid_o, xbar_src_valid_o & xbar_src_ready_i);
      problem = {problem, (problem != "" && store_problem != "") ? "; " : "", store_problem};
      problem = {problem, (problem != "" && permute_problem != "") ? "; " : "", permute_problem};
      if (lsu_st_req_valid_i === 1'b1 && lsu_st_req_ready_o === 1'b1)
        store.push(bank_of(lsu_st_req_addr_i), 1'b0, 1'b1, cycle);
      if (cmd_valid_i === 1'b1)
        waiting.push_back('{op: cmd_op_i, address: {cmd_src_reg_i, cmd_row_i},
                           skip: cmd_op_i ? cmd_use_index_i : cmd_zero_i});
      if (problem != "") begin
        model_problems++;
        if (model_problems <= 2)
          vperm_tb.fail("stall count", $sformatf("%m, cycle %0d: the entry model has lost the tile: %s", cycle, problem));
      end

      held_now[4:0] = full[4:0] & (refused | refused_before);
      held_now[5] = full[5] & (store.head_refused | store.head_refused_before | store.head_late_before);
      held_now[6] = full[6] & (permute.head_refused | permute.head_refused_before | permute.head_late_before);
      held <= held_now;
      refused_before = refused;

      // A store hold is judged only well away from a response wait and a same-word wait, which
      // can hold the port for up to three cycles after they end with no bank refused.
      quiet_run = (lsu_st_rsp_ready_i === 1'b1 && store_hold == 4'd0 && model_problems == 0) ? quiet_run + 1 : 0;
      store_quiet <= quiet_run >= STORE_QUIET;
    end
    cycle++;
  end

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
  localparam int LAG        = 3;   // four cycles to the counter, less the probe's own register

  wire [REQUESTERS-1:0] held [TILES];
  wire [63:0]           occupancy [TILES];
  wire [TILES-1:0]      write_back;
  wire [4:0]            port_held [TILES];
  wire [TILES-1:0]      port_flag;
  wire [TILES-1:0]      store_quiet;
  wire [TILES-1:0]      unknown;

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
  assign store_quiet[0] = vperm_tb.dut.u_tile0.u_stall_probe.store_quiet;
  assign store_quiet[1] = vperm_tb.dut.u_tile1.u_stall_probe.store_quiet;
  assign store_quiet[2] = vperm_tb.dut.u_tile2.u_stall_probe.store_quiet;
  assign store_quiet[3] = vperm_tb.dut.u_tile3.u_stall_probe.store_quiet;
  assign store_quiet[4] = vperm_tb.dut.u_tile4.u_stall_probe.store_quiet;
  assign store_quiet[5] = vperm_tb.dut.u_tile5.u_stall_probe.store_quiet;
  assign store_quiet[6] = vperm_tb.dut.u_tile6.u_stall_probe.store_quiet;
  assign store_quiet[7] = vperm_tb.dut.u_tile7.u_stall_probe.store_quiet;
  assign unknown[0] = vperm_tb.dut.u_tile0.u_stall_probe.unknown;
  assign unknown[1] = vperm_tb.dut.u_tile1.u_stall_probe.unknown;
  assign unknown[2] = vperm_tb.dut.u_tile2.u_stall_probe.unknown;
  assign unknown[3] = vperm_tb.dut.u_tile3.u_stall_probe.unknown;
  assign unknown[4] = vperm_tb.dut.u_tile4.u_stall_probe.unknown;
  assign unknown[5] = vperm_tb.dut.u_tile5.u_stall_probe.unknown;
  assign unknown[6] = vperm_tb.dut.u_tile6.u_stall_probe.unknown;
  assign unknown[7] = vperm_tb.dut.u_tile7.u_stall_probe.unknown;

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
  bit [TILES-1:0]            delayed_write_back [LAG + 1];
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
  longint unsigned           store_judged = 0;       // lsu_st holds away from a response or same-word wait
  longint unsigned           store_unreported = 0;   // lsu_st alone held near a response or same-word wait, without the flag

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
    counted_write_back = delayed_write_back[LAG];
    /*verilator unroll_disable*/
    for (int k = LAG - 1; k > 0; k--)
      delayed[k] = delayed[k - 1];
    /*verilator unroll_disable*/
    for (int k = LAG; k > 0; k--)
      delayed_write_back[k] = delayed_write_back[k - 1];
    delayed[0] = now;
    delayed_write_back[0] = write_back;

    // A wire that the bind names and the tile lacks is left floating, so every probed value must be known.
    if (core_reset_n && ($isunknown(now) || unknown != '0) && !unknown_seen) begin
      unknown_seen = 1'b1;
      vperm_tb.fail("stall count", $sformatf("a probed wire is unknown in cycle %0d (held %b, tiles with an unknown control wire %b): the tile lacks a wire that the bind names",
                    vperm_tb.cycle - 1, now, unknown));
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
        worst_cycle = vperm_tb.cycle - 1;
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
  // cycle in which the oldest request was refused, which the rule counts. The lsu_st port frees its
  // entries in request order, and without a bank refusal a store read is done three cycles after
  // its push, so the port is held only behind a refused entry, a response wait or a same-word wait.
  // Its holds are judged where the probe saw neither wait for the last eight cycles, and the others
  // are counted apart.
  always @(posedge vperm_tb.clk_i) begin
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++) begin
      if (core_reset_n && port_held_before[t] != 5'd0) begin
        /*verilator unroll_disable*/
        for (int p = 0; p < 5; p++)
          port_holds[p] += longint'(port_held_before[t][p]);
        store_judged += longint'(port_held_before[t][4] && store_quiet[t] === 1'b1);
        if (port_flag[t] !== 1'b1 && port_held_before[t][4] && port_held_before[t][3:0] == 4'd0 && store_quiet[t] !== 1'b1)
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
    $display("independent stall count at the end of the run: port holds ex_rd0 %0d ex_rd1 %0d ex_wr %0d lsu_ld %0d lsu_st %0d (tile-cycles, lsu_st judged in %0d), %0d judged without the tile's flag, lsu_st alone near a response or same-word wait without it %0d (not judged)",
             port_holds[0], port_holds[1], port_holds[2], port_holds[3], port_holds[4], store_judged, port_misses, store_unreported);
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
    $display("independent stall count: lane and load/store port holds so far ex_rd0 %0d ex_rd1 %0d ex_wr %0d lsu_ld %0d lsu_st %0d (tile-cycles, lsu_st judged in %0d), %0d judged without the tile's flag",
             port_holds[0], port_holds[1], port_holds[2], port_holds[3], port_holds[4], store_judged, port_misses);
    $display("independent stall count: lsu_st alone held near a response or same-word wait without the tile's flag in %0d tile-cycles so far (not judged)",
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
  .lsu_st_req_addr_i           (lsu_st_req_addr_i),
  .store_request               (store_request),
  .store_grant                 (store_grant),
  .store_hold                  (store_hold),
  .queue_valid                 (queue_valid),
  .permute_read_full           (permute_read_full),
  .permute_read_request        (permute_read_request),
  .permute_read_grant          (permute_read_grant),
  .permute_read_hold           (permute_read_hold),
  .bank_req                    (bank_req),
  .ex_rd0_rsp_ready_i          (ex_rd0_rsp_ready_i),
  .ex_rd1_rsp_ready_i          (ex_rd1_rsp_ready_i),
  .lsu_st_rsp_valid_o          (lsu_st_rsp_valid_o),
  .lsu_st_rsp_ready_i          (lsu_st_rsp_ready_i),
  .sts_bank_stall_o            (sts_bank_stall_o),
  .cmd_valid_i                 (cmd_valid_i),
  .cmd_op_i                    (cmd_op_i),
  .cmd_src_reg_i               (cmd_src_reg_i),
  .cmd_row_i                   (cmd_row_i),
  .cmd_zero_i                  (cmd_zero_i),
  .cmd_use_index_i             (cmd_use_index_i),
  .sts_cmd_pop_o               (sts_cmd_pop_o),
  .sts_xbar_done_o             (sts_xbar_done_o),
  .xbar_src_valid_o            (xbar_src_valid_o),
  .xbar_src_ready_i            (xbar_src_ready_i),
  .ring_in_valid_i             (ring_in_valid_i),
  .ring_in_last_i              (ring_in_last_i),
  .sts_round_done_o            (sts_round_done_o),
  .held                        (),
  .unknown                     (),
  .port_held                   (),
  .store_quiet                 (),
  .port_flag                   (),
  .write_back                  (),
  .occupancy                   ()
);

bind vperm_tb vperm_stall_count u_stall_count ();
