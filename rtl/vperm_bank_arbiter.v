// Grants each register-file bank to one requester a cycle by priority class and round robin, keeping
// the accesses to one word in handshake order.
module vperm_bank_arbiter #(
  parameter PERMUTE_READS = 14,
  parameter LANE_WRITES = 4,
  parameter PERMUTE_WRITES = 5     // more than LANE_WRITES
) (
  input          clk_i,
  input          rst_ni,

  // EXECUTION-LANE READS
  input  [3:0]   read0_request_i,        // bank of the head request
  input  [7:0]   read0_addr_i,
  output         read0_grant_o,
  input  [3:0]   read1_request_i,
  input  [7:0]   read1_addr_i,
  output         read1_grant_o,

  // LANE WRITE
  // Offers its oldest waiting entry on every bank and takes at most one of the banks it is given.
  input  [31:0]  lane_write_addr_i,      // per bank, its oldest waiting entry
  input  [63:0]  lane_write_data_i,      // of the granted entry
  output [3:0]   lane_write_free_o,
  input  [3:0]   lane_write_claim_i,     // picked, before its compare
  input  [3:0]   lane_write_grant_i,     // written

  // LOAD WRITE
  input  [3:0]   load_write_request_i,   // bank of the head request
  input  [7:0]   load_write_addr_i,
  input  [63:0]  load_write_data_i,
  output         load_write_grant_o,

  // PERMUTE WRITE
  input  [31:0]  permute_write_addr_i,
  input  [63:0]  permute_write_data_i,
  output [3:0]   permute_write_free_o,
  input  [3:0]   permute_write_grant_i,

  // STORE AND PERMUTE READS
  // Each offers its oldest pending read in every bank and can be granted several banks at once.
  input  [3:0]   store_request_i,
  input  [31:0]  store_addr_i,
  output [3:0]   store_grant_o,
  input  [3:0]   permute_read_request_i,
  input  [31:0]  permute_read_addr_i,
  input  [3:0]   permute_read_urgent_i,  // bank of the oldest waiting permute read, which asks for it
  output [3:0]   permute_read_grant_o,

  // QUEUED REQUESTS
  // The in-order ports list their requests head first, with a flag for a request pushed in the
  // previous cycle. The other requesters list them by entry. Each port also gives the word of its
  // last push from a register of its own, which is the word that the fresh request compares.
  input  [9:0]   read0_fresh_addr_i,
  input  [9:0]   read1_fresh_addr_i,
  input  [9:0]   load_write_fresh_addr_i,
  input  [9:0]   lane_write_fresh_addr_i,
  input  [2:0]   read0_entry_valid_i,
  input  [2:0]   read0_entry_fresh_i,
  input  [29:0]  read0_entry_addr_i,
  input  [2:0]   read1_entry_valid_i,
  input  [2:0]   read1_entry_fresh_i,
  input  [29:0]  read1_entry_addr_i,
  input  [2:0]   load_write_entry_valid_i,
  input  [2:0]   load_write_entry_fresh_i,
  input  [29:0]  load_write_entry_addr_i,
  input  [LANE_WRITES-1:0]    lane_write_entry_wait_i,    // pushed and not yet written
  input  [LANE_WRITES-1:0]    lane_write_entry_fresh_i,
  input  [LANE_WRITES-1:0]    lane_write_entry_grant_i,   // written in this cycle
  input  [LANE_WRITES*10-1:0] lane_write_entry_addr_i,
  output [LANE_WRITES-1:0]    lane_write_hold_o,          // per entry: not offered this cycle
  output [LANE_WRITES-1:0]    lane_write_cancel_o,        // per entry: picked, but its compare holds it
  input  [9:0]                  permute_write_input_addr_i,
  input  [PERMUTE_WRITES-1:0]   permute_write_entry_load_i,    // entry loaded from the input register
  output [PERMUTE_WRITES-1:0]   permute_write_hold_o,
  output                        permute_write_input_hold_o,
  input  [3:0]   store_entry_wait_i,           // pushed and not yet granted
  input  [3:0]   store_entry_fresh_i,
  input  [3:0]   store_entry_grant_i,          // granted in this cycle
  input  [39:0]  store_entry_addr_i,
  output [3:0]   store_hold_o,
  input  [PERMUTE_READS-1:0]    permute_read_entry_fresh_i,
  input  [PERMUTE_READS*10-1:0] permute_read_entry_addr_i,
  output [PERMUTE_READS-1:0]    permute_read_hold_o,
  output [PERMUTE_READS-1:0]    permute_read_wait_o,         // recorded waits alone, from registers

  // BANKS
  output [3:0]   bank_req_o,
  output [3:0]   bank_we_o,
  output [31:0]  bank_addr_o,
  output [255:0] bank_wdata_o
);

  // SAME-WORD ORDER
  // Lane reads, lane and load writes and store reads of one word take effect in handshake order. In
  // the cycle after its push a request compares its word address with the other ports' queues, all
  // of them registers. It is held in that cycle when an older conflicting request to the word still
  // waits, and it records what it must wait for in the cycles that follow: a count of grants for an
  // in-order port, and one bit per entry for the lane write and the store read, whose entries are
  // served in any order. A bit clears in the cycle its entry is granted, so a later request that
  // reuses the entry is never waited for. Every wait points at a strictly older request, so the
  // waits never form a loop. Permute writes and reads wait in the same way for the port requests
  // queued ahead of them, because the sequencer may chain on a port access as soon as its handshake
  // is done. No port request waits for a permute access.
  localparam DEPTH = 3;
  localparam STORES = 4;
  localparam WRITE_SLOTS = PERMUTE_WRITES;
  localparam READ_ENTRIES = STORES + PERMUTE_READS;

  // In-order sources, waited for by count: read0, read1, load write.
  wire [3*DEPTH-1:0]    counted_valid = {load_write_entry_valid_i, read1_entry_valid_i, read0_entry_valid_i};
  wire [3*DEPTH-1:0]    counted_fresh = {load_write_entry_fresh_i, read1_entry_fresh_i, read0_entry_fresh_i};
  wire [3*DEPTH*10-1:0] counted_addr = {load_write_entry_addr_i, read1_entry_addr_i, read0_entry_addr_i};
  wire [3*10-1:0]       counted_fresh_addr = {load_write_fresh_addr_i, read1_fresh_addr_i, read0_fresh_addr_i};
  wire [2:0]            counted_pop = {load_write_grant_o, read1_grant_o, read0_grant_o};

  // Grants to wait for: one more than the place of the youngest match in its queue.
  function [1:0] wait_count(input [DEPTH-1:0] match);
    wait_count = match[2] ? 2'd3 : (match[1] ? 2'd2 : {1'b0, match[0]});
  endfunction

  function [1:0] count_down(input [1:0] count, input grant);
    count_down = (grant & (count != 2'd0)) ? count - 2'd1 : count;
  endfunction

  // Lane-write and store entries that a new request finds older than itself. A lane read goes
  // before a write pushed in the same cycle, and a store read after it. A request never waits for
  // a lane write or store read pushed in its own cycle except where the table of the interface
  // says so (a store read waits for every queued write).
  wire [LANE_WRITES-1:0] lane_older = lane_write_entry_wait_i & ~lane_write_entry_fresh_i;
  wire [STORES-1:0]      store_older = store_entry_wait_i & ~store_entry_fresh_i;

  wire [2:0]               head_hold;     // read0, read1, load write: the head is not offered
  wire [2:0]               head_waiting;  // the same, for a head past its compare cycle

  // The lane write's entries are widened to the permute write's count, so both writers share one loop.
  wire [WRITE_SLOTS-1:0] lane_fresh_wide;

  assign lane_fresh_wide[LANE_WRITES-1:0] = lane_write_entry_fresh_i;

  generate
    if (WRITE_SLOTS > LANE_WRITES) begin : g_widen
      assign lane_fresh_wide[WRITE_SLOTS-1:LANE_WRITES] = {(WRITE_SLOTS-LANE_WRITES){1'b0}};
    end
  endgenerate
  wire [2*WRITE_SLOTS-1:0] writer_hold;   // lane write, permute write: per entry
  wire [2*WRITE_SLOTS-1:0] writer_cancel;

  genvar q;
  genvar c;
  genvar k;
  genvar j;
  genvar b;
  generate
    // IN-ORDER PORTS
    // The queues shift toward their head, and the recorded waits shift with them.
    for (q = 0; q < 3; q = q + 1) begin : g_head
      wire [DEPTH:0]       fresh = {1'b0, counted_fresh[q*DEPTH +: DEPTH]};
      wire [9:0]           addr = counted_fresh_addr[q*10 +: 10];
      wire                 pop = counted_pop[q];
      wire [2:0]           count_match;
      wire [2:0]           count_wait;
      wire [LANE_WRITES-1:0] lane_match;
      wire                 lane_wait;
      wire                 store_match;
      wire                 store_wait;

      // Reads wait for the load write, and the load write for both reads. A write counts a lane read
      // pushed in the same cycle, which goes first.
      for (c = 0; c < 3; c = c + 1) begin : g_count
        if (((q == 2) && (c < 2)) || ((q < 2) && (c == 2))) begin : g_on
          wire [DEPTH-1:0]   skipped = (q == 2) ? {DEPTH{1'b0}} : counted_fresh[c*DEPTH +: DEPTH];
          wire [DEPTH-1:0]   older = counted_valid[c*DEPTH +: DEPTH] & ~skipped;
          wire [DEPTH-1:0]   match;
          wire [1:0]         first = count_down(wait_count(match), counted_pop[c]);
          reg  [2*DEPTH-1:0] count_q;
          wire [2*DEPTH+1:0] counts = {2'b00, count_q};
          wire [2*DEPTH-1:0] count_next;

          for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
            wire       source_fresh = pop ? fresh[k+1] : fresh[k];
            wire [1:0] source = pop ? counts[2*k+2 +: 2] : counts[2*k +: 2];

            assign match[k] = older[k] & (counted_addr[(c*DEPTH+k)*10 +: 10] == addr);
            assign count_next[2*k +: 2] = source_fresh ? first : count_down(source, counted_pop[c]);
          end

          always @(posedge clk_i) begin
            if (~rst_ni) begin
              count_q <= {(2*DEPTH){1'b0}};
            end else begin
              count_q <= count_next;
            end
          end

          assign count_match[c] = |match;
          assign count_wait[c] = |count_q[1:0];
        end else begin : g_off
          assign count_match[c] = 1'b0;
          assign count_wait[c] = 1'b0;
        end
      end

      // LANE WRITE ENTRIES
      if (1) begin : g_lane
        reg  [DEPTH*LANE_WRITES-1:0]     mask_q;
        wire [(DEPTH+1)*LANE_WRITES-1:0] masks = {{LANE_WRITES{1'b0}}, mask_q};
        wire [DEPTH*LANE_WRITES-1:0]     mask_next;

        for (j = 0; j < LANE_WRITES; j = j + 1) begin : g_match
          assign lane_match[j] = lane_older[j] & (lane_write_entry_addr_i[j*10 +: 10] == addr);
        end

        for (k = 0; k < DEPTH; k = k + 1) begin : g_mask
          wire                   source_fresh = pop ? fresh[k+1] : fresh[k];
          wire [LANE_WRITES-1:0] source = pop ? masks[(k+1)*LANE_WRITES +: LANE_WRITES]
                                              : masks[k*LANE_WRITES +: LANE_WRITES];

          assign mask_next[k*LANE_WRITES +: LANE_WRITES] = (source_fresh ? lane_match : source)
                                                         & ~lane_write_entry_grant_i;
        end

        always @(posedge clk_i) begin
          if (~rst_ni) begin
            mask_q <= {(DEPTH*LANE_WRITES){1'b0}};
          end else begin
            mask_q <= mask_next;
          end
        end

        assign lane_wait = |mask_q[LANE_WRITES-1:0];
      end

      // STORE READ ENTRIES
      // The load write waits for older store reads until they are granted.
      if (q == 2) begin : g_store
        wire [STORES-1:0]           match;
        reg  [DEPTH*STORES-1:0]     mask_q;
        wire [(DEPTH+1)*STORES-1:0] masks = {{STORES{1'b0}}, mask_q};
        wire [DEPTH*STORES-1:0]     mask_next;

        for (j = 0; j < STORES; j = j + 1) begin : g_match
          assign match[j] = store_older[j] & (store_entry_addr_i[j*10 +: 10] == addr);
        end

        for (k = 0; k < DEPTH; k = k + 1) begin : g_mask
          wire              source_fresh = pop ? fresh[k+1] : fresh[k];
          wire [STORES-1:0] source = pop ? masks[(k+1)*STORES +: STORES] : masks[k*STORES +: STORES];

          assign mask_next[k*STORES +: STORES] = (source_fresh ? match : source) & ~store_entry_grant_i;
        end

        always @(posedge clk_i) begin
          if (~rst_ni) begin
            mask_q <= {(DEPTH*STORES){1'b0}};
          end else begin
            mask_q <= mask_next;
          end
        end

        assign store_match = |match;
        assign store_wait = |mask_q[STORES-1:0];
      end else begin : g_no_store
        assign store_match = 1'b0;
        assign store_wait = 1'b0;
      end

      assign head_waiting[q] = ~fresh[0] & ((|count_wait) | lane_wait | store_wait);
      assign head_hold[q] = fresh[0] ? ((|count_match) | (|lane_match) | store_match)
                                     : ((|count_wait) | lane_wait | store_wait);
    end

    // OUT-OF-ORDER WRITERS
    // Lane write (0) and permute write (1) keep a wait per entry, since their entries do not move.
    // Both wait for older lane reads, load writes and store reads, and both count a lane read pushed
    // in their own cycle. A lane-write entry also waits for every older lane write to its word, and
    // the permute write for every older one. A lane-write entry is compared in the cycle after its
    // push and keeps its waits. Its compare cancels the write instead of holding the entry, so that
    // the compare reaches neither the pick nor the write data. The permute write compares its input
    // register, and the entry that the register moves into at the end of the cycle keeps the waits.
    for (q = 0; q < 2; q = q + 1) begin : g_writer
      localparam SLOTS = (q == 0) ? LANE_WRITES : WRITE_SLOTS;
      wire [WRITE_SLOTS-1:0]    load = (q == 0) ? lane_fresh_wide : permute_write_entry_load_i;
      wire [WRITE_SLOTS-1:0]    compared = (q == 0) ? lane_fresh_wide : {WRITE_SLOTS{1'b0}};
      wire [9:0]                addr = (q == 0) ? lane_write_fresh_addr_i : permute_write_input_addr_i;
      wire [2:0]                count_match;
      wire [3*WRITE_SLOTS-1:0]  count_wait;    // bit c*WRITE_SLOTS+e
      wire [LANE_WRITES-1:0]    lane_match;
      wire [STORES-1:0]         store_match;
      wire                      any_match = (|count_match) | (|lane_match) | (|store_match);
      wire [WRITE_SLOTS-1:0]    hold;
      wire [WRITE_SLOTS-1:0]    cancel;

      for (c = 0; c < 3; c = c + 1) begin : g_count
        wire [DEPTH-1:0] skipped = (c < 2) ? {DEPTH{1'b0}} : counted_fresh[c*DEPTH +: DEPTH];
        wire [DEPTH-1:0] older = counted_valid[c*DEPTH +: DEPTH] & ~skipped;
        wire [DEPTH-1:0] match;
        wire [1:0]       first = count_down(wait_count(match), counted_pop[c]);

        for (k = 0; k < DEPTH; k = k + 1) begin : g_match
          assign match[k] = older[k] & (counted_addr[(c*DEPTH+k)*10 +: 10] == addr);
        end

        for (k = 0; k < SLOTS; k = k + 1) begin : g_entry
          reg [1:0] count_q;

          always @(posedge clk_i) begin
            if (~rst_ni) begin
              count_q <= 2'd0;
            end else begin
              count_q <= load[k] ? first : count_down(count_q, counted_pop[c]);
            end
          end

          assign count_wait[c*WRITE_SLOTS + k] = |count_q;
        end

        for (k = SLOTS; k < WRITE_SLOTS; k = k + 1) begin : g_unused
          assign count_wait[c*WRITE_SLOTS + k] = 1'b0;
        end

        assign count_match[c] = |match;
      end

      for (j = 0; j < LANE_WRITES; j = j + 1) begin : g_lane_match
        assign lane_match[j] = lane_older[j] & (lane_write_entry_addr_i[j*10 +: 10] == addr);
      end

      for (j = 0; j < STORES; j = j + 1) begin : g_store_match
        assign store_match[j] = store_older[j] & (store_entry_addr_i[j*10 +: 10] == addr);
      end

      for (k = 0; k < SLOTS; k = k + 1) begin : g_entry
        reg [LANE_WRITES-1:0] lane_mask_q;
        reg [STORES-1:0]      store_mask_q;

        always @(posedge clk_i) begin
          if (~rst_ni) begin
            lane_mask_q <= {LANE_WRITES{1'b0}};
            store_mask_q <= {STORES{1'b0}};
          end else begin
            lane_mask_q <= (load[k] ? lane_match : lane_mask_q) & ~lane_write_entry_grant_i;
            store_mask_q <= (load[k] ? store_match : store_mask_q) & ~store_entry_grant_i;
          end
        end

        assign hold[k] = ~compared[k] & (count_wait[k] | count_wait[WRITE_SLOTS + k] | count_wait[2*WRITE_SLOTS + k]
                                         | (|lane_mask_q) | (|store_mask_q));
        assign cancel[k] = compared[k] & any_match;
      end

      for (k = SLOTS; k < WRITE_SLOTS; k = k + 1) begin : g_unused
        assign hold[k] = 1'b0;
        assign cancel[k] = 1'b0;
      end

      assign writer_hold[q*WRITE_SLOTS +: WRITE_SLOTS] = hold;
      assign writer_cancel[q*WRITE_SLOTS +: WRITE_SLOTS] = cancel;

      if (q == 1) begin : g_input
        assign permute_write_input_hold_o = any_match;
      end
    end
  endgenerate

  wire unused_writer_hold = ^{writer_hold[WRITE_SLOTS-1:LANE_WRITES], writer_cancel[2*WRITE_SLOTS-1:LANE_WRITES]};

  assign lane_write_hold_o = writer_hold[LANE_WRITES-1:0];
  assign lane_write_cancel_o = writer_cancel[LANE_WRITES-1:0];
  assign permute_write_hold_o = writer_hold[WRITE_SLOTS +: WRITE_SLOTS];

  // STORE AND PERMUTE READ ENTRIES
  // A store or permute read waits for every older write of its word, and a write pushed in the same
  // cycle goes first, so every queued write counts. Each entry compares its own word, which keeps
  // the request path short.
  wire [READ_ENTRIES-1:0]    read_entry_fresh = {permute_read_entry_fresh_i, store_entry_fresh_i};
  wire [READ_ENTRIES*10-1:0] read_entry_addr = {permute_read_entry_addr_i, store_entry_addr_i};
  wire [READ_ENTRIES-1:0]    read_entry_hold;
  wire [READ_ENTRIES-1:0]    read_entry_wait;

  assign store_hold_o = read_entry_hold[STORES-1:0];
  assign permute_read_hold_o = read_entry_hold[READ_ENTRIES-1:STORES];
  assign permute_read_wait_o = read_entry_wait[READ_ENTRIES-1:STORES];

  generate
    for (k = 0; k < READ_ENTRIES; k = k + 1) begin : g_read_entry
      wire [9:0]             addr = read_entry_addr[k*10 +: 10];
      wire [LANE_WRITES-1:0] lane_match;
      wire [DEPTH-1:0]       load_match;
      wire [1:0]             first = count_down(wait_count(load_match), load_write_grant_o);
      reg  [LANE_WRITES-1:0] lane_mask_q;
      reg  [1:0]             count_q;

      for (j = 0; j < LANE_WRITES; j = j + 1) begin : g_lane
        assign lane_match[j] = lane_write_entry_wait_i[j] & (lane_write_entry_addr_i[j*10 +: 10] == addr);
      end

      for (j = 0; j < DEPTH; j = j + 1) begin : g_load
        assign load_match[j] = load_write_entry_valid_i[j] & (load_write_entry_addr_i[j*10 +: 10] == addr);
      end

      always @(posedge clk_i) begin
        if (~rst_ni) begin
          lane_mask_q <= {LANE_WRITES{1'b0}};
          count_q <= 2'd0;
        end else begin
          lane_mask_q <= (read_entry_fresh[k] ? lane_match : lane_mask_q) & ~lane_write_entry_grant_i;
          count_q <= read_entry_fresh[k] ? first : count_down(count_q, load_write_grant_o);
        end
      end

      assign read_entry_wait[k] = (|lane_mask_q) | (|count_q);
      assign read_entry_hold[k] = read_entry_fresh[k] ? ((|lane_match) | (|load_match))
                                                      : ((|lane_mask_q) | (|count_q));
    end
  endgenerate

  // LANE-READ TIES
  // The lane read with more requests queued wins a tie, and the pointer decides only between equal
  // queues. A port that lost a tie at an instruction boundary otherwise kept losing every later
  // tie of the instruction, one cycle in four, with its queue full.
  wire read0_deeper = |(read0_entry_valid_i & ~read1_entry_valid_i);
  wire read1_deeper = |(read1_entry_valid_i & ~read0_entry_valid_i);

  // ROUND-ROBIN POINTERS
  // One pointer per bank and class; when set, the second member of the class wins a tie.
  reg  [3:0] read_turn_q;
  reg  [3:0] write_turn_q;
  reg  [3:0] prefetch_turn_q;

  wire [3:0] grant_read0;
  wire [3:0] grant_read1;
  wire [3:0] grant_load_write;
  wire [3:0] grant_store;
  wire [3:0] grant_permute_read;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire read0 = read0_request_i[b] & ~head_hold[0];
      wire read1 = read1_request_i[b] & ~head_hold[1];
      wire load_write = load_write_request_i[b] & ~head_hold[2];
      wire store = store_request_i[b];
      wire permute_read = permute_read_request_i[b];
      // The bank of the oldest permute read that still waits for one, when that read is the oldest
      // or the second oldest entry and is certain to ask for it, is kept from the lane write, the
      // permute write and the store read. Behind 14 entries and the stream's three accesses in four
      // cycles, it otherwise lost its one free cycle of the bank and held the command FIFO.
      wire urgent = permute_read_urgent_i[b];
      wire class1 = read0 | read1;
      wire read1_first = read1_deeper | (~read0_deeper & read_turn_q[b]);

      // A lane read in its compare cycle keeps its bank from the lower classes even when the compare
      // holds it, so that the compare reaches only the lane reads' own grants. The bank stays idle
      // for that one cycle, and from the next cycle on the recorded wait, a register, frees it.
      wire read0_taken = read0_request_i[b] & ~head_waiting[0];
      wire read1_taken = read1_request_i[b] & ~head_waiting[1];
      wire class1_taken = read0_taken | read1_taken;

      // PRIORITY
      // The lane write takes a bank that no lane read takes and whose tie, if any, it wins. It then
      // picks one of its free banks, and the load write takes its own bank unless that pick is it.
      // The permute write picks among the banks that neither class takes. The tie leaves out the
      // load write's compare in the cycle after its push, so that the compare stays out of the
      // lane write's pick. A load write held by that compare costs the lane write the bank for one
      // cycle, and from the next cycle on its recorded wait, a register, frees the bank, because
      // the lane-write entry that it may wait for is on that same bank. A lane-write pick that its
      // own compare cancels keeps the bank from the lower classes and leaves it idle for the cycle.
      wire lane_write = lane_write_claim_i[b];
      wire lane_write_done = lane_write_grant_i[b];
      wire class2 = lane_write | grant_load_write[b];
      wire class2_done = lane_write_done | grant_load_write[b];
      wire permute_write = permute_write_grant_i[b];
      wire free = ~class1_taken & ~class2 & ~permute_write;

      assign grant_read0[b] = read0 & ~(read1 & read1_first);
      assign grant_read1[b] = read1 & ~(read0 & ~read1_first);
      assign lane_write_free_o[b] = ~class1_taken & ~urgent & ~(load_write_request_i[b] & write_turn_q[b] & ~head_waiting[2]);
      assign grant_load_write[b] = ~class1_taken & load_write & ~lane_write;
      assign permute_write_free_o[b] = ~class1_taken & ~class2 & ~urgent;
      assign grant_store[b] = free & store & ~(permute_read & (prefetch_turn_q[b] | urgent));
      assign grant_permute_read[b] = free & permute_read & ~(store & ~prefetch_turn_q[b] & ~urgent);

      // BANK CONTROL
      // The lane reads and the prefetching reads select their address from their requests. The
      // writers select from their grants, because an out-of-order writer may offer a bank that it
      // does not take. A bank without a request ignores its address and data.
      wire        pick_read1 = read1 & (read1_first | ~read0);
      wire        pick_permute_read = permute_read & (prefetch_turn_q[b] | urgent | ~store);
      wire [7:0]  read_addr = pick_read1 ? read1_addr_i : read0_addr_i;
      wire [7:0]  write_addr = lane_write ? lane_write_addr_i[b*8 +: 8] : load_write_addr_i;
      wire [63:0] write_data = lane_write ? lane_write_data_i : load_write_data_i;
      wire [7:0]  prefetch_addr = pick_permute_read ? permute_read_addr_i[b*8 +: 8] : store_addr_i[b*8 +: 8];

      // The permute write's grant comes last, so it selects at the last level. A lane read that its
      // compare holds still selects its address, because nothing else is granted the bank then.
      wire [7:0] other_addr = class1_taken ? read_addr : (class2 ? write_addr : prefetch_addr);

      assign bank_req_o[b] = class1 | class2_done | store | permute_read | permute_write;
      assign bank_we_o[b] = (~class1 & class2_done) | permute_write;
      assign bank_addr_o[b*8 +: 8] = permute_write ? permute_write_addr_i[b*8 +: 8] : other_addr;
      assign bank_wdata_o[b*64 +: 64] = class2 ? write_data : permute_write_data_i;

      // POINTER UPDATE
      always @(posedge clk_i) begin
        if (~rst_ni) begin
          read_turn_q[b] <= 1'b0;
          write_turn_q[b] <= 1'b0;
          prefetch_turn_q[b] <= 1'b0;
        end else begin
          if (class1) begin
            read_turn_q[b] <= grant_read0[b];
          end
          if (class2_done) begin
            write_turn_q[b] <= lane_write_done;
          end
          if (grant_store[b] | grant_permute_read[b]) begin
            prefetch_turn_q[b] <= grant_store[b];
          end
        end
      end
    end
  endgenerate

  // GRANTS
  assign read0_grant_o = |grant_read0;
  assign read1_grant_o = |grant_read1;
  assign load_write_grant_o = |grant_load_write;
  assign store_grant_o = grant_store;
  assign permute_read_grant_o = grant_permute_read;

endmodule
