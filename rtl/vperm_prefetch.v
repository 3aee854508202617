// Read requester that issues its pending reads out of order and returns results in order.
module vperm_prefetch #(
  parameter TAG_WIDTH = 1,
  parameter ENTRIES = 4,
  parameter MAP_AT_PUSH = 0,  // 1: map the bank before the entry register, for a push from registers
  parameter HOLD = 0,         // 1: a result leaves no earlier than the fourth cycle after its push
  parameter RESERVE = 0,      // 1: ready also leaves room for a push already in flight
  parameter ORDERED = 0,      // 1: entries take part in same-word ordering
  parameter DATA_REGS = 0     // 0: every entry holds its result, else a shared pool of this size
) (
  input                  clk_i,
  input                  rst_ni,
  input                  test_en_i,

  // REQUESTS
  input                  push_i,
  input  [9:0]           push_addr_i,
  input                  push_skip_i,   // no read, result is zero
  input  [9:0]           push_skip_addr_i,   // kept in place of the address of a skipped read
  input  [TAG_WIDTH-1:0] push_tag_i,
  output                 ready_o,

  // RESULTS
  output                 head_valid_o,
  output [63:0]          head_data_o,
  output [TAG_WIDTH-1:0] head_tag_o,
  output [9:0]           head_addr_o,   // kept address of the head
  output                 head_skip_o,
  input                  pop_i,

  // ARBITER
  output [3:0]           arb_request_o,   // per bank
  output [3:0]           arb_oldest_o,    // bank of the oldest entry while it waits for one
  output [31:0]          arb_addr_o,      // per bank, oldest pending entry
  input  [3:0]           arb_grant_i,     // per bank
  input  [3:0]           arb_refused_i,   // per bank, offered and lost to another requester
  input  [255:0]         bank_rdata_i,
  output                 head_late_o,     // oldest entry still waits two cycles after a refusal

  // SAME-WORD ORDER
  input  [ENTRIES-1:0]    hold_i,          // not offered this cycle
  input  [ENTRIES-1:0]    wait_i,          // recorded waits alone, from registers
  output [3:0]            arb_head_o,      // bank of the oldest waiting entry among the two oldest, from registers
  output [ENTRIES-1:0]    entry_wait_o,    // pushed and not yet granted
  output [ENTRIES-1:0]    entry_fresh_o,   // pushed in the previous cycle
  output [ENTRIES-1:0]    entry_grant_o,   // granted in this cycle
  output [ENTRIES*10-1:0] entry_addr_o     // word address
);

  localparam FIELD_WIDTH = TAG_WIDTH + 11;
  localparam POINTER_WIDTH = $clog2(ENTRIES);
  localparam COUNT_WIDTH = POINTER_WIDTH + 1;
  localparam [COUNT_WIDTH-1:0] ONE = 1;
  localparam [COUNT_WIDTH-1:0] LIMIT = ENTRIES - RESERVE;
  localparam [31:0] LAST = ENTRIES - 1;

  // POINTERS AND OCCUPANCY
  // Both successors of the count are formed from registers, so push and pop only select among them.
  reg  [POINTER_WIDTH-1:0] head_q;
  reg  [POINTER_WIDTH-1:0] tail_q;
  reg  [COUNT_WIDTH-1:0]   count_q;
  reg                      ready_q;
  wire [COUNT_WIDTH-1:0]   count_up = count_q + ONE;
  wire [COUNT_WIDTH-1:0]   count_down = count_q - ONE;
  wire       grow = push_i & ~pop_i;
  wire       shrink = pop_i & ~push_i;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      head_q <= {POINTER_WIDTH{1'b0}};
      tail_q <= {POINTER_WIDTH{1'b0}};
      count_q <= {COUNT_WIDTH{1'b0}};
      ready_q <= 1'b0;
    end else begin
      if (pop_i) begin
        head_q <= (head_q == LAST[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : (head_q + 1'b1);
      end
      if (push_i) begin
        tail_q <= (tail_q == LAST[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : (tail_q + 1'b1);
      end
      if (grow) begin
        count_q <= count_up;
      end else if (shrink) begin
        count_q <= count_down;
      end
      ready_q <= grow ? (count_up < LIMIT) : (shrink ? (count_down < LIMIT) : (count_q < LIMIT));
    end
  end

  assign ready_o = ready_q;

  // ENTRIES
  // A push straight from a port stores the raw word address and maps its bank after the entry
  // register, because the port leaves too little of the cycle for the arithmetic. A push from
  // registers maps it first and keeps the arithmetic out of the arbitration cycle.
  reg  [ENTRIES-1:0] fill_q;

  wire [ENTRIES*FIELD_WIDTH-1:0] fields;
  wire [ENTRIES*64-1:0]          entry_data;
  wire [ENTRIES*4-1:0]           entry_bank;
  wire [ENTRIES*8-1:0]           entry_addr;
  wire [ENTRIES-1:0]             entry_hold;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      localparam [POINTER_WIDTH-1:0] INDEX = e;
      wire                   field_clk;
      wire [3:0]             bank;
      wire [7:0]             bank_addr;
      reg  [FIELD_WIDTH-1:0] field_q;

      // The tail entry is free while ready is high and loads the request in every cycle, so that
      // the port's push reaches no clock gate.
      vperm_clock_gate u_field_gate (
        .clk_i     (clk_i),
        .en_i      (ready_q & (tail_q == INDEX)),
        .test_en_i (test_en_i),
        .gclk_o    (field_clk)
      );

      always @(posedge field_clk) begin
        field_q <= {push_tag_i, push_skip_i, push_skip_i ? push_skip_addr_i : push_addr_i};
      end

      if (MAP_AT_PUSH != 0) begin : g_early_map
        wire [3:0] push_bank;
        wire [7:0] unused_push_bank_addr;
        reg  [3:0] bank_q;

        vperm_bank_map u_map (
          .addr_i      (push_addr_i),
          .bank_o      (push_bank),
          .bank_addr_o (unused_push_bank_addr)
        );

        always @(posedge field_clk) begin
          bank_q <= push_bank;
        end

        assign bank = bank_q;
      end else begin : g_late_map
        wire [7:0] unused_bank_addr;

        vperm_bank_map u_map (
          .addr_i      (field_q[9:0]),
          .bank_o      (bank),
          .bank_addr_o (unused_bank_addr)
        );
      end

      assign bank_addr = {field_q[9:5], field_q[4:2]};

      if (DATA_REGS == 0) begin : g_own_data
        wire        data_clk;
        wire [63:0] fill_data;
        reg  [63:0] data_q;

        assign fill_data = ({64{bank[0]}} & bank_rdata_i[63:0])
                         | ({64{bank[1]}} & bank_rdata_i[127:64])
                         | ({64{bank[2]}} & bank_rdata_i[191:128])
                         | ({64{bank[3]}} & bank_rdata_i[255:192]);

        vperm_clock_gate u_data_gate (
          .clk_i     (clk_i),
          .en_i      (fill_q[e]),
          .test_en_i (test_en_i),
          .gclk_o    (data_clk)
        );

        always @(posedge data_clk) begin
          data_q <= fill_data;
        end

        assign entry_data[e*64 +: 64] = data_q;
      end

      assign fields[e*FIELD_WIDTH +: FIELD_WIDTH] = field_q;
      assign entry_addr[e*8 +: 8] = bank_addr;
      assign entry_bank[e*4 +: 4] = bank;
      assign entry_addr_o[e*10 +: 10] = field_q[9:0];
    end
  endgenerate

  function [7:0] or_bytes(input [ENTRIES*8-1:0] bytes);
    integer n;
    begin
      or_bytes = 8'd0;
      for (n = 0; n < ENTRIES; n = n + 1) begin
        or_bytes = or_bytes | bytes[n*8 +: 8];
      end
    end
  endfunction

  function [3:0] or_nibbles(input [ENTRIES*4-1:0] nibbles);
    integer n;
    begin
      or_nibbles = 4'd0;
      for (n = 0; n < ENTRIES; n = n + 1) begin
        or_nibbles = or_nibbles | nibbles[n*4 +: 4];
      end
    end
  endfunction

  // ENTRY STATE
  reg [ENTRIES-1:0] valid_q;
  reg [ENTRIES-1:0] issued_q;
  reg [ENTRIES-1:0] done_q;

  wire [ENTRIES-1:0] issue;
  wire [ENTRIES-1:0] pending = valid_q & ~issued_q;
  wire [ENTRIES-1:0] push_entry = {ENTRIES{push_i}} & ({{(ENTRIES-1){1'b0}}, 1'b1} << tail_q);
  wire [ENTRIES-1:0] pop_entry = {ENTRIES{pop_i}} & ({{(ENTRIES-1){1'b0}}, 1'b1} << head_q);
  wire [ENTRIES-1:0] push_skip = push_entry & {ENTRIES{push_skip_i}};

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      valid_q <= {ENTRIES{1'b0}};
      issued_q <= {ENTRIES{1'b0}};
      done_q <= {ENTRIES{1'b0}};
      fill_q <= {ENTRIES{1'b0}};
    end else begin
      valid_q <= (valid_q & ~pop_entry) | push_entry;
      issued_q <= (issued_q & ~push_entry) | push_skip | issue;
      done_q <= (done_q & ~push_entry) | push_skip | fill_q;
      fill_q <= issue;
    end
  end

  // OLDEST PENDING ENTRY OF EACH BANK
  // Entries leave in request order, so their age follows from their place in the ring. A register
  // marks the entries at or after the head, so that the arbitration cycle compares two bits of it
  // for each pair rather than decoding the head pointer. Entry b is older than entry a when only b
  // is at or after the head, or when both are on the same side and b has the lower index.
  reg  [ENTRIES-1:0]         upper_q;   // entries at or after the head
  wire [ENTRIES*ENTRIES-1:0] older;     // bit b*ENTRIES+a: entry b is older than entry a

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      upper_q <= {ENTRIES{1'b1}};
    end else if (pop_i) begin
      upper_q <= (head_q == LAST[POINTER_WIDTH-1:0]) ? {ENTRIES{1'b1}} : (upper_q & ~pop_entry);
    end
  end

  genvar a;
  genvar b;
  generate
    for (b = 0; b < ENTRIES; b = b + 1) begin : g_age
      for (a = 0; a < ENTRIES; a = a + 1) begin : g_pair
        if (b < a) begin : g_lower
          assign older[b*ENTRIES + a] = upper_q[b] | ~upper_q[a];
        end else if (b > a) begin : g_higher
          assign older[b*ENTRIES + a] = upper_q[b] & ~upper_q[a];
        end else begin : g_self
          assign older[b*ENTRIES + a] = 1'b0;
        end
      end
    end
  endgenerate

  wire [4*ENTRIES-1:0] select;   // bit k*ENTRIES+e: entry e is the one offered to bank k
  wire [3:0]           has_candidate;
  wire [3:0]           allowed;         // banks on which a read may take a data register

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      wire [ENTRIES-1:0] candidate;

      for (a = 0; a < ENTRIES; a = a + 1) begin : g_entry
        assign candidate[a] = pending[a] & entry_bank[a*4 + k] & ~entry_hold[a];
      end

      for (a = 0; a < ENTRIES; a = a + 1) begin : g_select
        wire [ENTRIES-1:0] blocked_by;

        for (b = 0; b < ENTRIES; b = b + 1) begin : g_pair
          assign blocked_by[b] = candidate[b] & older[b*ENTRIES + a];
        end

        assign select[k*ENTRIES + a] = candidate[a] & ~|blocked_by;
      end

      wire [ENTRIES*8-1:0] offered;

      for (a = 0; a < ENTRIES; a = a + 1) begin : g_offer
        assign offered[a*8 +: 8] = {8{select[k*ENTRIES + a]}} & entry_addr[a*8 +: 8];
      end

      assign has_candidate[k] = |candidate;
      assign arb_request_o[k] = has_candidate[k] & allowed[k];
      assign arb_addr_o[k*8 +: 8] = or_bytes(offered);
    end
  endgenerate

  generate
    for (a = 0; a < ENTRIES; a = a + 1) begin : g_issue
      assign issue[a] = (select[a] & arb_grant_i[0])
                      | (select[ENTRIES + a] & arb_grant_i[1])
                      | (select[2*ENTRIES + a] & arb_grant_i[2])
                      | (select[3*ENTRIES + a] & arb_grant_i[3]);
    end
  endgenerate

  // SAME-WORD ORDER
  // A held entry is not offered, and the next pending entry of its bank is offered instead.
  assign entry_wait_o = pending;
  assign entry_grant_o = issue;

  generate
    if (ORDERED != 0) begin : g_order
      reg [ENTRIES-1:0] fresh_q;

      always @(posedge clk_i) begin
        if (~rst_ni) begin
          fresh_q <= {ENTRIES{1'b0}};
        end else begin
          fresh_q <= push_entry;
        end
      end

      assign entry_fresh_o = fresh_q;
      assign entry_hold = hold_i;
    end else begin : g_no_order
      wire unused_hold = ^hold_i;

      assign entry_fresh_o = {ENTRIES{1'b0}};
      assign entry_hold = {ENTRIES{1'b0}};
    end
  endgenerate

  // HOLD
  // A read granted in the cycle after its push is done one cycle before a held result may leave.
  // That cycle is slack, so a read that loses its bank once still leaves on time. Pushes are in
  // order, so a count of the entries pushed four or more cycles ago tells whether the head may go.
  wire head_ripe;

  generate
    if (HOLD != 0) begin : g_hold
      reg [2:0]             pushed_q;   // push of one, two and three cycles ago
      reg [COUNT_WIDTH-1:0] ripe_q;

      always @(posedge clk_i) begin
        if (~rst_ni) begin
          pushed_q <= 3'b000;
          ripe_q <= {COUNT_WIDTH{1'b0}};
        end else begin
          pushed_q <= {pushed_q[1:0], push_i};
          ripe_q <= ripe_q + {{(COUNT_WIDTH-1){1'b0}}, pushed_q[2]} - {{(COUNT_WIDTH-1){1'b0}}, pop_i};
        end
      end

      assign head_ripe = (ripe_q != {COUNT_WIDTH{1'b0}});
    end else begin : g_no_hold
      assign head_ripe = 1'b1;
    end
  endgenerate

  // DATA REGISTERS
  // A granted read takes a data register until its result leaves, and a zero result takes none.
  // The last free register is kept for the oldest pending read, so the head never waits for a
  // younger result to leave. The free registers are handed to the banks from registers alone, the
  // first to the oldest pending read's bank and the next ones to the other banks in bank order, and
  // a bank is offered only with a register behind it, so no grant finds the pool empty. The oldest
  // read's bank is offered only when the oldest read itself is offered there, so that its register
  // stays kept for it.
  wire        head_skip = fields[head_q*FIELD_WIDTH + 10];
  wire        register_free;        // some data register is free in this cycle
  wire [63:0] head_raw;

  function [2:0] count_ones(input [3:0] bits);
    count_ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  generate
    if (DATA_REGS != 0) begin : g_pool
      localparam REG_WIDTH = $clog2(DATA_REGS);

      reg  [DATA_REGS-1:0]         free_q;
      reg  [DATA_REGS-1:0]         fill_reg_q;
      reg  [4*DATA_REGS-1:0]       fill_bank_q;   // bit r*4+k: register r fills from bank k
      reg  [ENTRIES*REG_WIDTH-1:0] pointer_q;     // data register of each entry
      reg  [3:0]                   free_count;
      wire [DATA_REGS*64-1:0]      reg_data;
      wire [ENTRIES-1:0]           oldest;
      wire [3:0]                   oldest_bank;
      wire [ENTRIES*4-1:0]         oldest_bank_terms;
      wire                         oldest_held = |(oldest & entry_hold);
      wire [4*DATA_REGS-1:0]       nth_free;      // bit n*DATA_REGS+r: r is the n-th free register
      wire [4*DATA_REGS-1:0]       bank_reg;      // bit k*DATA_REGS+r: bank k would take register r
      wire [4*REG_WIDTH-1:0]       bank_reg_index;
      wire [DATA_REGS-1:0]         taken;
      wire [DATA_REGS-1:0]         released;
      integer                      n;

      always @(*) begin
        free_count = 4'd0;
        for (n = 0; n < DATA_REGS; n = n + 1) begin
          free_count = free_count + {3'b000, free_q[n]};
        end
      end

      // Oldest pending entry and its bank.
      for (a = 0; a < ENTRIES; a = a + 1) begin : g_oldest
        wire [ENTRIES-1:0] ahead;

        for (b = 0; b < ENTRIES; b = b + 1) begin : g_pair
          assign ahead[b] = pending[b] & older[b*ENTRIES + a];
        end

        assign oldest[a] = pending[a] & ~|ahead;
        assign oldest_bank_terms[a*4 +: 4] = {4{oldest[a]}} & entry_bank[a*4 +: 4];
      end

      assign oldest_bank = or_nibbles(oldest_bank_terms);

      // The n-th free register.
      for (a = 0; a < DATA_REGS; a = a + 1) begin : g_rank
        wire [DATA_REGS-1:0] lower = free_q & ((1 << a) - 1);
        reg  [3:0]           below;
        integer              m;

        always @(*) begin
          below = 4'd0;
          for (m = 0; m < DATA_REGS; m = m + 1) begin
            below = below + {3'b000, lower[m]};
          end
        end

        for (k = 0; k < 4; k = k + 1) begin : g_nth
          assign nth_free[k*DATA_REGS + a] = free_q[a] & (below == k);
        end
      end

      // Register of each bank: place 0 for the oldest read's bank, then 1 up in bank order.
      for (k = 0; k < 4; k = k + 1) begin : g_bank_reg
        wire [3:0]           others_below = ~oldest_bank & ((4'b0001 << k) - 4'b0001);
        wire [2:0]           rank = oldest_bank[k] ? 3'd0 : (count_ones(others_below) + {2'b00, |oldest_bank});
        reg  [REG_WIDTH-1:0] index;
        integer              m;

        assign bank_reg[k*DATA_REGS +: DATA_REGS] = nth_free[rank[1:0]*DATA_REGS +: DATA_REGS];
        assign allowed[k] = oldest_bank[k] ? (~oldest_held & (free_count != 4'd0))
                                           : ({1'b0, rank} < free_count);

        always @(*) begin
          index = {REG_WIDTH{1'b0}};
          for (m = 0; m < DATA_REGS; m = m + 1) begin
            index = index | ({REG_WIDTH{bank_reg[k*DATA_REGS + m]}} & m[REG_WIDTH-1:0]);
          end
        end

        assign bank_reg_index[k*REG_WIDTH +: REG_WIDTH] = index;
      end

      for (a = 0; a < DATA_REGS; a = a + 1) begin : g_take
        wire [3:0] by_bank;

        for (k = 0; k < 4; k = k + 1) begin : g_bank
          assign by_bank[k] = arb_grant_i[k] & bank_reg[k*DATA_REGS + a];
        end

        assign taken[a] = |by_bank;

        always @(posedge clk_i) begin
          if (~rst_ni) begin
            fill_bank_q[a*4 +: 4] <= 4'b0000;
          end else if (taken[a]) begin
            fill_bank_q[a*4 +: 4] <= by_bank;
          end
        end
      end

      assign released = {DATA_REGS{pop_i & ~head_skip}}
                      & ({{(DATA_REGS-1){1'b0}}, 1'b1} << pointer_q[head_q*REG_WIDTH +: REG_WIDTH]);

      assign register_free = |free_q;

      always @(posedge clk_i) begin
        if (~rst_ni) begin
          free_q <= {DATA_REGS{1'b1}};
          fill_reg_q <= {DATA_REGS{1'b0}};
        end else begin
          free_q <= (free_q & ~taken) | released;
          fill_reg_q <= taken;
        end
      end

      // Each issued entry records the register of its bank. The register comes from the entry's own
      // bank rather than from the grants, which only enable the flops.
      for (a = 0; a < ENTRIES; a = a + 1) begin : g_pointer
        reg [REG_WIDTH-1:0] index;
        integer m;

        always @(*) begin
          index = {REG_WIDTH{1'b0}};
          for (m = 0; m < 4; m = m + 1) begin
            index = index | ({REG_WIDTH{entry_bank[a*4 + m]}} & bank_reg_index[m*REG_WIDTH +: REG_WIDTH]);
          end
        end

        always @(posedge clk_i) begin
          if (~rst_ni) begin
            pointer_q[a*REG_WIDTH +: REG_WIDTH] <= {REG_WIDTH{1'b0}};
          end else if (issue[a]) begin
            pointer_q[a*REG_WIDTH +: REG_WIDTH] <= index;
          end
        end
      end

      for (a = 0; a < DATA_REGS; a = a + 1) begin : g_data
        wire        data_clk;
        wire [3:0]  bank = fill_bank_q[a*4 +: 4];
        reg  [63:0] data_q;

        vperm_clock_gate u_data_gate (
          .clk_i     (clk_i),
          .en_i      (fill_reg_q[a]),
          .test_en_i (test_en_i),
          .gclk_o    (data_clk)
        );

        always @(posedge data_clk) begin
          data_q <= ({64{bank[0]}} & bank_rdata_i[63:0])
                  | ({64{bank[1]}} & bank_rdata_i[127:64])
                  | ({64{bank[2]}} & bank_rdata_i[191:128])
                  | ({64{bank[3]}} & bank_rdata_i[255:192]);
        end

        assign reg_data[a*64 +: 64] = data_q;
      end

      assign head_raw = reg_data[pointer_q[head_q*REG_WIDTH +: REG_WIDTH]*64 +: 64];
    end else begin : g_no_pool
      assign register_free = 1'b1;
      assign allowed = 4'b1111;
      assign head_raw = entry_data[head_q*64 +: 64];
    end
  endgenerate

  // REFUSED ENTRIES
  // Results leave in request order, so a refusal of any entry holds the buffer once that entry is
  // the oldest. Without the refusal its result would have come two cycles after it, so the head
  // counts as late only from then on, which the register of the next head's flag gives.
  reg  [ENTRIES-1:0]       refused_q;
  reg                      head_refused_q;
  wire [ENTRIES-1:0]       refused;
  wire [POINTER_WIDTH-1:0] next_head = ~pop_i ? head_q
                                     : ((head_q == LAST[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}} : (head_q + 1'b1));

  generate
    for (a = 0; a < ENTRIES; a = a + 1) begin : g_refused
      assign refused[a] = (select[a] & arb_refused_i[0])
                        | (select[ENTRIES + a] & arb_refused_i[1])
                        | (select[2*ENTRIES + a] & arb_refused_i[2])
                        | (select[3*ENTRIES + a] & arb_refused_i[3]);
    end
  endgenerate

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      refused_q <= {ENTRIES{1'b0}};
      head_refused_q <= 1'b0;
    end else begin
      refused_q <= (refused_q & ~push_entry) | refused;
      head_refused_q <= refused_q[next_head] & valid_q[next_head];
    end
  end

  // HEAD

  assign head_late_o = valid_q[head_q] & ~done_q[head_q] & head_refused_q & head_ripe;
  assign head_valid_o = valid_q[head_q] & done_q[head_q] & head_ripe;
  // HEAD FIRST
  // The bank of the oldest entry that still waits for its bank, when that entry is the head or the
  // one after it and is offered there for certain: it is pending and not granted, past its compare
  // cycle and without a recorded wait, which only clears. One data register is always kept for the
  // oldest pending entry. The entry after the head is the oldest pending one once the head has its
  // bank, and it needs a data register that is free, since the head may have taken the last one.
  // The banks and conditions are registered in the cycle before from registers, the head pointer's
  // pop and this cycle's grants, and the grants enter only through the two entries' own offers
  // (two gates), so that no path runs from the arbiter through the entry multiplexers into these
  // registers. The free-register test is made in the cycle of use, from the free flags. The
  // registers have no reset of their own, because the reset's port path to the first was the
  // tile's longest: they load from registers that are reset, and so hold 0 from the second cycle of
  // a reset on.
  reg [3:0]                head_bank_q;
  reg [3:0]                second_bank_q;
  reg                      head_wait_q;     // the head is pending and was not granted
  wire [POINTER_WIDTH-1:0] next_second = (next_head == LAST[POINTER_WIDTH-1:0]) ? {POINTER_WIDTH{1'b0}}
                                                                                 : (next_head + 1'b1);
  wire [3:0]               head_offer;      // banks on which the next head is offered now
  wire [3:0]               second_offer;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_head_offer
      assign head_offer[k] = select[k*ENTRIES + next_head];
      assign second_offer[k] = select[k*ENTRIES + next_second];
    end
  endgenerate

  wire head_first = pending[next_head] & ~entry_fresh_o[next_head] & ~wait_i[next_head];
  wire second_first = pending[next_second] & ~|(second_offer & arb_grant_i)
                    & ~entry_fresh_o[next_second] & ~wait_i[next_second];

  always @(posedge clk_i) begin
    head_wait_q <= pending[next_head] & ~|(head_offer & arb_grant_i);
    head_bank_q <= {4{head_first}} & entry_bank[next_head*4 +: 4];
    second_bank_q <= {4{second_first}} & entry_bank[next_second*4 +: 4];
  end

  assign arb_head_o = ({4{head_wait_q}} & head_bank_q) | ({4{~head_wait_q & register_free}} & second_bank_q);
  assign arb_oldest_o = {4{pending[head_q] & ~entry_hold[head_q]}} & entry_bank[head_q*4 +: 4];
  assign head_data_o = head_raw & {64{~head_skip}};
  assign head_tag_o = fields[head_q*FIELD_WIDTH + 11 +: TAG_WIDTH];
  assign head_addr_o = fields[head_q*FIELD_WIDTH +: 10];
  assign head_skip_o = head_skip;

endmodule
