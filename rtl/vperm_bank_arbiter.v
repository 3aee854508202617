// Grants each register-file bank to one requester a cycle by priority class and round robin, keeping
// the accesses to one word in handshake order.
module vperm_bank_arbiter (
  input          clk_i,
  input          rst_ni,

  // EXECUTION-LANE READS
  input          read0_valid_i,
  input  [3:0]   read0_bank_i,
  input  [7:0]   read0_addr_i,
  output         read0_grant_o,
  input          read1_valid_i,
  input  [3:0]   read1_bank_i,
  input  [7:0]   read1_addr_i,
  output         read1_grant_o,

  // EXECUTION-LANE AND LOAD WRITES
  input          lane_write_valid_i,
  input  [3:0]   lane_write_bank_i,
  input  [7:0]   lane_write_addr_i,
  input  [63:0]  lane_write_data_i,
  output         lane_write_grant_o,
  input          load_write_valid_i,
  input  [3:0]   load_write_bank_i,
  input  [7:0]   load_write_addr_i,
  input  [63:0]  load_write_data_i,
  output         load_write_grant_o,

  // PERMUTE WRITE
  input          permute_write_valid_i,
  input  [3:0]   permute_write_bank_i,
  input  [7:0]   permute_write_addr_i,
  input  [63:0]  permute_write_data_i,
  output         permute_write_grant_o,
  input          permute_write_pop_i,    // granted, or retired without a write

  // STORE AND PERMUTE READS
  // Each offers its oldest pending read in every bank and can be granted several banks at once.
  input  [3:0]   store_request_i,
  input  [31:0]  store_addr_i,
  output [3:0]   store_grant_o,
  input  [3:0]   permute_read_request_i,
  input  [31:0]  permute_read_addr_i,
  output [3:0]   permute_read_grant_o,

  // QUEUED REQUESTS
  // Every queued request of the ordered ports by its word address, head first, with its valid bit
  // and a flag for a request pushed in the previous cycle.
  input  [2:0]   read0_entry_valid_i,
  input  [2:0]   read0_entry_fresh_i,
  input  [29:0]  read0_entry_addr_i,
  input  [2:0]   read1_entry_valid_i,
  input  [2:0]   read1_entry_fresh_i,
  input  [29:0]  read1_entry_addr_i,
  input  [2:0]   lane_write_entry_valid_i,
  input  [2:0]   lane_write_entry_fresh_i,
  input  [29:0]  lane_write_entry_addr_i,
  input  [2:0]   load_write_entry_valid_i,
  input  [2:0]   load_write_entry_fresh_i,
  input  [29:0]  load_write_entry_addr_i,
  input  [3:0]   store_entry_wait_i,     // pushed and not yet granted
  input  [3:0]   store_entry_fresh_i,
  input  [3:0]   store_entry_grant_i,    // granted in this cycle
  input  [39:0]  store_entry_addr_i,
  output [3:0]   store_hold_o,           // per entry: not offered this cycle
  input  [2:0]   permute_write_entry_valid_i,
  input  [2:0]   permute_write_entry_fresh_i,
  input  [29:0]  permute_write_entry_addr_i,
  input  [4:0]   permute_read_entry_fresh_i,
  input  [49:0]  permute_read_entry_addr_i,
  output [4:0]   permute_read_hold_o,

  // BANKS
  output [3:0]   bank_req_o,
  output [3:0]   bank_we_o,
  output [31:0]  bank_addr_o,
  output [255:0] bank_wdata_o,
  output [6:0]   refused_o       // {permute read, store, permute write, load, lane write, read1, read0}
);

  // SAME-WORD ORDER
  // Lane reads, lane and load writes and store reads of one word take effect in handshake order. In
  // the cycle after its push a request compares its word address with the other ports' queues, all
  // of them registers. Its first offer is held when an older conflicting request to the word still
  // waits, and it keeps a count per port of the grants it must wait for in the cycles that follow.
  // Every wait points at a strictly older request, so the waits never form a loop.
  // Permute writes and reads wait in the same way for the port requests queued ahead of them,
  // because the sequencer may chain on a port access as soon as its handshake is done. No port
  // request waits for a permute access.
  localparam PORTS = 4;           // read0, read1, lane write, load write
  localparam QUEUES = 5;          // the ports and the permute write
  localparam DEPTH = 3;
  localparam STORE_ENTRIES = 4;
  localparam READ_ENTRIES = 9;    // store reads, then permute reads

  wire [QUEUES*DEPTH-1:0]    queue_valid = {permute_write_entry_valid_i, load_write_entry_valid_i,
                                            lane_write_entry_valid_i, read1_entry_valid_i,
                                            read0_entry_valid_i};
  wire [QUEUES*DEPTH-1:0]    queue_fresh = {permute_write_entry_fresh_i, load_write_entry_fresh_i,
                                            lane_write_entry_fresh_i, read1_entry_fresh_i,
                                            read0_entry_fresh_i};
  wire [QUEUES*DEPTH*10-1:0] queue_addr = {permute_write_entry_addr_i, load_write_entry_addr_i,
                                           lane_write_entry_addr_i, read1_entry_addr_i,
                                           read0_entry_addr_i};
  wire [QUEUES-1:0]          queue_pop = {permute_write_pop_i, load_write_grant_o, lane_write_grant_o,
                                          read1_grant_o, read0_grant_o};
  wire [QUEUES-1:0]          queue_hold;   // the head is not offered

  function [9:0] pick_addr(input [DEPTH-1:0] select, input [DEPTH*10-1:0] addrs);
    integer n;
    begin
      pick_addr = 10'd0;
      for (n = 0; n < DEPTH; n = n + 1) begin
        pick_addr = pick_addr | ({10{select[n]}} & addrs[n*10 +: 10]);
      end
    end
  endfunction

  // Grants to wait for: one more than the place of the youngest match in its queue.
  function [1:0] wait_count(input [DEPTH-1:0] match);
    wait_count = match[2] ? 2'd3 : (match[1] ? 2'd2 : {1'b0, match[0]});
  endfunction

  function [1:0] count_down(input [1:0] count, input grant);
    count_down = (grant & (count != 2'd0)) ? count - 2'd1 : count;
  endfunction

  genvar q;
  genvar p;
  genvar k;
  genvar j;
  generate
    for (q = 0; q < QUEUES; q = q + 1) begin : g_queue
      wire [DEPTH:0]    fresh = {1'b0, queue_fresh[q*DEPTH +: DEPTH]};
      wire [9:0]        addr = pick_addr(fresh[DEPTH-1:0], queue_addr[q*DEPTH*10 +: DEPTH*10]);
      wire [QUEUES-1:0] pair_match;   // per port: an older conflicting request to the word waits
      wire [QUEUES-1:0] pair_wait;    // per port: the head still waits for grants
      wire              store_match;
      wire              store_wait;

      // OTHER QUEUES
      // Reads wait for writes, writes for reads and for the other write port. The permute write
      // waits as a third write port.
      for (p = 0; p < QUEUES; p = p + 1) begin : g_pair
        if ((p != q) && (p < PORTS) && ((q >= 2) || (p >= 2))) begin : g_ordered
          // A write counts a lane read pushed in the same cycle, which goes first. Other requests
          // pushed in the same cycle are not counted.
          wire [DEPTH-1:0]   skipped = ((q >= 2) && (p < 2)) ? {DEPTH{1'b0}}
                                                            : queue_fresh[p*DEPTH +: DEPTH];
          wire [DEPTH-1:0]   older = queue_valid[p*DEPTH +: DEPTH] & ~skipped;
          wire [DEPTH-1:0]   match;
          wire [1:0]         first = count_down(wait_count(match), queue_pop[p]);
          reg  [2*DEPTH-1:0] count_q;
          wire [2*DEPTH+1:0] counts = {2'b00, count_q};
          wire [2*DEPTH-1:0] count_next;

          for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
            wire       source_fresh = queue_pop[q] ? fresh[k+1] : fresh[k];
            wire [1:0] source = queue_pop[q] ? counts[2*k+2 +: 2] : counts[2*k +: 2];

            assign match[k] = older[k] & (queue_addr[(p*DEPTH+k)*10 +: 10] == addr);
            assign count_next[2*k +: 2] = source_fresh ? first : count_down(source, queue_pop[p]);
          end

          always @(posedge clk_i) begin
            if (~rst_ni) begin
              count_q <= {(2*DEPTH){1'b0}};
            end else begin
              count_q <= count_next;
            end
          end

          assign pair_match[p] = |match;
          assign pair_wait[p] = |count_q[1:0];
        end else begin : g_free
          assign pair_match[p] = 1'b0;
          assign pair_wait[p] = 1'b0;
        end
      end

      // STORE READS
      // A write waits for older store reads until they are granted, in any order, so it keeps a
      // mask of store entries. A store read pushed in the same cycle goes after the write.
      if (q >= 2) begin : g_store
        wire [STORE_ENTRIES-1:0]           older = store_entry_wait_i & ~store_entry_fresh_i;
        wire [STORE_ENTRIES-1:0]           match;
        wire [STORE_ENTRIES-1:0]           first = match & ~store_entry_grant_i;
        reg  [DEPTH*STORE_ENTRIES-1:0]     mask_q;
        wire [(DEPTH+1)*STORE_ENTRIES-1:0] masks = {{STORE_ENTRIES{1'b0}}, mask_q};
        wire [DEPTH*STORE_ENTRIES-1:0]     mask_next;

        for (k = 0; k < STORE_ENTRIES; k = k + 1) begin : g_entry
          assign match[k] = older[k] & (store_entry_addr_i[k*10 +: 10] == addr);
        end

        for (k = 0; k < DEPTH; k = k + 1) begin : g_mask
          wire                     source_fresh = queue_pop[q] ? fresh[k+1] : fresh[k];
          wire [STORE_ENTRIES-1:0] source = queue_pop[q] ? masks[(k+1)*STORE_ENTRIES +: STORE_ENTRIES]
                                                         : masks[k*STORE_ENTRIES +: STORE_ENTRIES];
          wire [STORE_ENTRIES-1:0] kept = source & ~store_entry_grant_i;

          assign mask_next[k*STORE_ENTRIES +: STORE_ENTRIES] = source_fresh ? first : kept;
        end

        always @(posedge clk_i) begin
          if (~rst_ni) begin
            mask_q <= {(DEPTH*STORE_ENTRIES){1'b0}};
          end else begin
            mask_q <= mask_next;
          end
        end

        assign store_match = |match;
        assign store_wait = |mask_q[STORE_ENTRIES-1:0];
      end else begin : g_no_store
        assign store_match = 1'b0;
        assign store_wait = 1'b0;
      end

      // HEAD
      assign queue_hold[q] = fresh[0] ? ((|pair_match) | store_match) : ((|pair_wait) | store_wait);
    end
  endgenerate

  // STORE AND PERMUTE READ ENTRIES
  // A store or permute read waits for every older write of its word, and a write pushed in the same
  // cycle goes first, so every queued write counts. Each entry compares its own word, which keeps
  // the request path short.
  wire [READ_ENTRIES-1:0]    read_entry_fresh = {permute_read_entry_fresh_i, store_entry_fresh_i};
  wire [READ_ENTRIES*10-1:0] read_entry_addr = {permute_read_entry_addr_i, store_entry_addr_i};
  wire [READ_ENTRIES-1:0]    read_entry_hold;

  assign store_hold_o = read_entry_hold[STORE_ENTRIES-1:0];
  assign permute_read_hold_o = read_entry_hold[READ_ENTRIES-1:STORE_ENTRIES];

  generate
    for (k = 0; k < READ_ENTRIES; k = k + 1) begin : g_read_entry
      wire [1:0] matching;   // per write port
      wire [1:0] waiting;

      for (p = 2; p < PORTS; p = p + 1) begin : g_write
        wire [DEPTH-1:0] match;
        wire [1:0]       first = count_down(wait_count(match), queue_pop[p]);
        reg  [1:0]       count_q;

        for (j = 0; j < DEPTH; j = j + 1) begin : g_match
          assign match[j] = queue_valid[p*DEPTH + j]
                          & (queue_addr[(p*DEPTH+j)*10 +: 10] == read_entry_addr[k*10 +: 10]);
        end

        always @(posedge clk_i) begin
          if (~rst_ni) begin
            count_q <= 2'd0;
          end else begin
            count_q <= read_entry_fresh[k] ? first : count_down(count_q, queue_pop[p]);
          end
        end

        assign matching[p-2] = |match;
        assign waiting[p-2] = |count_q;
      end

      assign read_entry_hold[k] = read_entry_fresh[k] ? (|matching) : (|waiting);
    end
  endgenerate

  // ROUND-ROBIN POINTERS
  // One pointer per bank and class; when set, the second member of the class wins a tie.
  reg  [3:0] read_turn_q;
  reg  [3:0] write_turn_q;
  reg  [3:0] prefetch_turn_q;

  wire [3:0] grant_read0;
  wire [3:0] grant_read1;
  wire [3:0] grant_lane_write;
  wire [3:0] grant_load_write;
  wire [3:0] grant_permute_write;
  wire [3:0] grant_store;
  wire [3:0] grant_permute_read;
  wire [3:0] free;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire read0 = read0_valid_i & ~queue_hold[0] & read0_bank_i[b];
      wire read1 = read1_valid_i & ~queue_hold[1] & read1_bank_i[b];
      wire lane_write = lane_write_valid_i & ~queue_hold[2] & lane_write_bank_i[b];
      wire load_write = load_write_valid_i & ~queue_hold[3] & load_write_bank_i[b];
      wire permute_write = permute_write_valid_i & ~queue_hold[4] & permute_write_bank_i[b];
      wire store = store_request_i[b];
      wire permute_read = permute_read_request_i[b];

      wire class1 = read0 | read1;
      wire class2 = lane_write | load_write;

      // PRIORITY
      assign grant_read0[b] = read0 & ~(read1 & read_turn_q[b]);
      assign grant_read1[b] = read1 & ~(read0 & ~read_turn_q[b]);
      assign grant_lane_write[b] = ~class1 & lane_write & ~(load_write & write_turn_q[b]);
      assign grant_load_write[b] = ~class1 & load_write & ~(lane_write & ~write_turn_q[b]);
      assign grant_permute_write[b] = ~class1 & ~class2 & permute_write;
      assign free[b] = ~class1 & ~class2 & ~permute_write;
      assign grant_store[b] = free[b] & store & ~(permute_read & prefetch_turn_q[b]);
      assign grant_permute_read[b] = free[b] & permute_read & ~(store & ~prefetch_turn_q[b]);

      // BANK CONTROL
      // The SRAM pins follow the requests through muxes rather than the grants. The requesters whose
      // bank is mapped in this cycle (load, permute write and the prefetching reads) select at the
      // last mux level. A bank without a request ignores its address and data.
      wire        pick_read1 = read1 & (read_turn_q[b] | ~read0);
      wire        pick_load_write = load_write & (write_turn_q[b] | ~lane_write);
      wire        pick_permute_read = permute_read & (prefetch_turn_q[b] | ~store);
      wire        take_read = class1;
      wire        take_write = ~class1 & class2;
      wire        take_permute_write = ~class1 & ~class2 & permute_write;
      wire        take_prefetch = ~class1 & ~class2 & ~permute_write;
      wire [7:0]  read_addr = pick_read1 ? read1_addr_i : read0_addr_i;
      wire [7:0]  write_addr = pick_load_write ? load_write_addr_i : lane_write_addr_i;
      wire [63:0] write_data = pick_load_write ? load_write_data_i : lane_write_data_i;
      wire [7:0]  prefetch_addr = pick_permute_read ? permute_read_addr_i[b*8 +: 8] : store_addr_i[b*8 +: 8];

      assign bank_req_o[b] = class1 | class2 | permute_write | store | permute_read;
      assign bank_we_o[b] = ~class1 & (class2 | permute_write);
      assign bank_addr_o[b*8 +: 8] = ({8{take_read}} & read_addr)
                                   | ({8{take_write}} & write_addr)
                                   | ({8{take_permute_write}} & permute_write_addr_i)
                                   | ({8{take_prefetch}} & prefetch_addr);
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
          if (grant_lane_write[b] | grant_load_write[b]) begin
            write_turn_q[b] <= grant_lane_write[b];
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
  assign lane_write_grant_o = |grant_lane_write;
  assign load_write_grant_o = |grant_load_write;
  assign permute_write_grant_o = |grant_permute_write;
  assign store_grant_o = grant_store;
  assign permute_read_grant_o = grant_permute_read;

  // REFUSED REQUESTERS
  // A requester that asked for the SRAM and got no bank this cycle because another requester took
  // it. A head held for the word order counts only when its bank was taken. A prefetching requester
  // counts only when none of its pending reads was granted, and a held entry is not offered.
  assign refused_o[0] = read0_valid_i & ~read0_grant_o & |(read0_bank_i & bank_req_o);
  assign refused_o[1] = read1_valid_i & ~read1_grant_o & |(read1_bank_i & bank_req_o);
  assign refused_o[2] = lane_write_valid_i & ~lane_write_grant_o & |(lane_write_bank_i & bank_req_o);
  assign refused_o[3] = load_write_valid_i & ~load_write_grant_o & |(load_write_bank_i & bank_req_o);
  assign refused_o[4] = permute_write_valid_i & ~permute_write_grant_o & |(permute_write_bank_i & bank_req_o);
  assign refused_o[5] = (|store_request_i) & ~(|grant_store);
  assign refused_o[6] = (|permute_read_request_i) & ~(|grant_permute_read);

endmodule
