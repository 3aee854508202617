// Read requester that issues its pending reads out of order and returns results in order.
module vperm_prefetch #(
  parameter TAG_WIDTH = 1,
  parameter MAP_AT_PUSH = 0   // 1: map the bank before the entry register, for a push from registers
) (
  input                  clk_i,
  input                  rst_ni,
  input                  test_en_i,

  // REQUESTS
  input                  push_i,
  input  [9:0]           push_addr_i,
  input                  push_skip_i,   // no read, result is zero
  input  [TAG_WIDTH-1:0] push_tag_i,
  output                 ready_o,

  // RESULTS
  output                 head_valid_o,
  output [63:0]          head_data_o,
  output [TAG_WIDTH-1:0] head_tag_o,
  input                  pop_i,

  // ARBITER
  output [3:0]           arb_request_o,   // per bank
  output [31:0]          arb_addr_o,      // per bank, oldest pending entry
  input  [3:0]           arb_grant_i,     // per bank
  input  [255:0]         bank_rdata_i
);

  localparam ENTRIES = 4;
  localparam FIELD_WIDTH = TAG_WIDTH + 11;

  // POINTERS AND OCCUPANCY
  // Both successors of the count are formed from registers, so push and pop only select among them.
  reg  [1:0] head_q;
  reg  [1:0] tail_q;
  reg  [2:0] count_q;
  reg        ready_q;
  wire [2:0] count_up = count_q + 3'd1;
  wire [2:0] count_down = count_q - 3'd1;
  wire       grow = push_i & ~pop_i;
  wire       shrink = pop_i & ~push_i;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      count_q <= 3'd0;
      ready_q <= 1'b0;
    end else begin
      if (pop_i) begin
        head_q <= head_q + 2'd1;
      end
      if (push_i) begin
        tail_q <= tail_q + 2'd1;
      end
      if (grow) begin
        count_q <= count_up;
      end else if (shrink) begin
        count_q <= count_down;
      end
      ready_q <= grow ? (count_q < 3'd3) : (shrink | ~count_q[2]);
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

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      localparam [1:0] INDEX = e;
      wire                   field_clk;
      wire                   data_clk;
      wire [3:0]             bank;
      wire [7:0]             bank_addr;
      wire [63:0]            fill_data;
      reg  [FIELD_WIDTH-1:0] field_q;
      reg  [63:0]            data_q;

      vperm_clock_gate u_field_gate (
        .clk_i     (clk_i),
        .en_i      (push_i & (tail_q == INDEX)),
        .test_en_i (test_en_i),
        .gclk_o    (field_clk)
      );

      always @(posedge field_clk) begin
        field_q <= {push_tag_i, push_skip_i, push_addr_i};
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

      assign fields[e*FIELD_WIDTH +: FIELD_WIDTH] = field_q;
      assign entry_data[e*64 +: 64] = data_q;
      assign entry_addr[e*8 +: 8] = bank_addr;
      assign entry_bank[e*4 +: 4] = bank;
    end
  endgenerate

  // ENTRY STATE
  reg [ENTRIES-1:0] valid_q;
  reg [ENTRIES-1:0] issued_q;
  reg [ENTRIES-1:0] done_q;

  wire [ENTRIES-1:0] issue;
  wire [ENTRIES-1:0] pending = valid_q & ~issued_q;
  wire [ENTRIES-1:0] push_entry = {ENTRIES{push_i}} & (4'b0001 << tail_q);
  wire [ENTRIES-1:0] pop_entry = {ENTRIES{pop_i}} & (4'b0001 << head_q);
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
  // Relative age is kept as a matrix of flops, so that the arbitration cycle does not decode it from
  // the head pointer. A pushed entry becomes younger than every other entry.
  reg  [ENTRIES*ENTRIES-1:0] older_q;   // bit a*4+b: entry a is older than entry b

  genvar a;
  genvar b;
  generate
    for (a = 0; a < ENTRIES; a = a + 1) begin : g_age
      for (b = 0; b < ENTRIES; b = b + 1) begin : g_pair
        always @(posedge clk_i) begin
          if (~rst_ni) begin
            older_q[a*ENTRIES + b] <= 1'b0;
          end else if (push_entry[b] & (a != b)) begin
            older_q[a*ENTRIES + b] <= 1'b1;
          end else if (push_entry[a]) begin
            older_q[a*ENTRIES + b] <= 1'b0;
          end
        end
      end
    end
  endgenerate

  wire [4*ENTRIES-1:0] select;   // bit k*4+e: entry e is the one offered to bank k

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      wire [ENTRIES-1:0] candidate;

      for (a = 0; a < ENTRIES; a = a + 1) begin : g_entry
        assign candidate[a] = pending[a] & entry_bank[a*4 + k];
      end

      for (a = 0; a < ENTRIES; a = a + 1) begin : g_select
        wire [ENTRIES-1:0] blocked_by;

        for (b = 0; b < ENTRIES; b = b + 1) begin : g_pair
          assign blocked_by[b] = candidate[b] & older_q[b*ENTRIES + a];
        end

        assign select[k*ENTRIES + a] = candidate[a] & ~|blocked_by;
      end

      assign arb_request_o[k] = |candidate;
      assign arb_addr_o[k*8 +: 8] = ({8{select[k*ENTRIES + 0]}} & entry_addr[7:0])
                                  | ({8{select[k*ENTRIES + 1]}} & entry_addr[15:8])
                                  | ({8{select[k*ENTRIES + 2]}} & entry_addr[23:16])
                                  | ({8{select[k*ENTRIES + 3]}} & entry_addr[31:24]);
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

  // HEAD
  wire [63:0] head_raw = entry_data[head_q*64 +: 64];
  wire        head_skip = fields[head_q*FIELD_WIDTH + 10];

  assign head_valid_o = valid_q[head_q] & done_q[head_q];
  assign head_data_o = head_raw & {64{~head_skip}};
  assign head_tag_o = fields[head_q*FIELD_WIDTH + 11 +: TAG_WIDTH];

endmodule
