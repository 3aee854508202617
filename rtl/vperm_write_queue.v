// Write requester whose entries are written in any order as their banks come free.
module vperm_write_queue #(
  parameter ENTRIES = 4,
  parameter MAP_AT_PUSH = 0,  // 1: map the bank before the entry register
  parameter REPORT = 0        // 1: marked elements are reported in arrival order
) (
  input                   clk_i,
  input                   rst_ni,
  input                   test_en_i,

  // REQUESTS
  input                   push_i,
  input  [9:0]            push_addr_i,
  input  [63:0]           push_data_i,
  input                   push_we_i,       // 0: no write, dropped without an entry
  input                   push_report_i,   // reported on report_o once written or dropped
  output                  ready_o,
  output                  space_next_o,    // value ready_o takes in the next cycle
  output                  full_o,

  // ARBITER
  output [3:0]            offer_o,         // per bank, an entry waits for it
  output [31:0]           offer_addr_o,    // per bank, address of its oldest waiting entry
  output [255:0]          offer_data_o,
  input  [3:0]            free_i,          // banks that no higher requester takes
  output [3:0]            grant_o,         // the bank taken, at most one

  // SAME-WORD ORDER
  input  [ENTRIES-1:0]    hold_i,          // not offered this cycle
  output [ENTRIES-1:0]    entry_wait_o,    // pushed and not yet written
  output [ENTRIES-1:0]    entry_fresh_o,   // pushed in the previous cycle
  output [ENTRIES-1:0]    entry_grant_o,   // written in this cycle
  output [ENTRIES*10-1:0] entry_addr_o,

  // RETIREMENT
  output                  written_o,       // an unmarked entry was written in this cycle
  output                  report_o         // the oldest marked entry is done
);

  // ENTRY STATE
  // An entry is freed in the cycle in which it is written.
  reg  [ENTRIES-1:0] valid_q;
  reg  [ENTRIES-1:0] marked_q;
  reg  [ENTRIES-1:0] fresh_q;
  reg                ready_q;

  wire [ENTRIES-1:0] pending = valid_q;
  wire [ENTRIES-1:0] free_entry = ~valid_q;
  wire [ENTRIES-1:0] push_entry;
  wire [ENTRIES-1:0] grant_entry;
  wire               push_write = push_i & push_we_i;

  // A push takes the lowest free entry, found from registers.
  genvar a;
  genvar b;
  genvar c;
  generate
    for (a = 0; a < ENTRIES; a = a + 1) begin : g_push
      if (a == 0) begin : g_first
        assign push_entry[a] = push_write & free_entry[0];
      end else begin : g_next
        assign push_entry[a] = push_write & free_entry[a] & ~|free_entry[a-1:0];
      end
    end
  endgenerate

  // ENTRIES
  wire [ENTRIES*4-1:0]  entry_bank;
  wire [ENTRIES*8-1:0]  entry_bank_addr;
  wire [ENTRIES*64-1:0] entry_data;

  generate
    for (a = 0; a < ENTRIES; a = a + 1) begin : g_entry
      wire        entry_clk;
      wire [3:0]  bank;
      wire [7:0]  unused_bank_addr;
      reg  [9:0]  addr_q;
      reg  [63:0] data_q;

      vperm_clock_gate u_gate (
        .clk_i     (clk_i),
        .en_i      (push_entry[a]),
        .test_en_i (test_en_i),
        .gclk_o    (entry_clk)
      );

      always @(posedge entry_clk) begin
        addr_q <= push_addr_i;
        data_q <= push_data_i;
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

        always @(posedge entry_clk) begin
          bank_q <= push_bank;
        end

        assign bank = bank_q;
      end else begin : g_late_map
        vperm_bank_map u_map (
          .addr_i      (addr_q),
          .bank_o      (bank),
          .bank_addr_o (unused_bank_addr)
        );
      end

      assign entry_bank[a*4 +: 4] = bank;
      assign entry_bank_addr[a*8 +: 8] = {addr_q[9:5], addr_q[4:2]};
      assign entry_data[a*64 +: 64] = data_q;
      assign entry_addr_o[a*10 +: 10] = addr_q;
    end
  endgenerate

  // AGE
  // Bit a*ENTRIES+b is set when entry a is older than entry b. A pushed entry is the youngest.
  reg [ENTRIES*ENTRIES-1:0] older_q;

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

  // OFFERS
  // Each bank is offered the oldest waiting entry on it. All terms come from registers and the
  // same-word holds, never from another requester's grant.
  wire [ENTRIES-1:0] eligible = pending & ~hold_i;
  wire [ENTRIES*4-1:0] select;   // bit a*4+k: entry a is offered to bank k

  generate
    for (a = 0; a < ENTRIES; a = a + 1) begin : g_select
      wire [3:0] bank = entry_bank[a*4 +: 4];

      for (b = 0; b < 4; b = b + 1) begin : g_bank
        wire [ENTRIES-1:0] ahead;

        for (c = 0; c < ENTRIES; c = c + 1) begin : g_other
          assign ahead[c] = eligible[c] & entry_bank[c*4 + b] & older_q[c*ENTRIES + a];
        end

        assign select[a*4 + b] = eligible[a] & bank[b] & ~|ahead;
      end
    end
  endgenerate

  function [63:0] pick_data(input [ENTRIES-1:0] one_hot, input [ENTRIES*64-1:0] words);
    integer n;
    begin
      pick_data = 64'd0;
      for (n = 0; n < ENTRIES; n = n + 1) begin
        pick_data = pick_data | ({64{one_hot[n]}} & words[n*64 +: 64]);
      end
    end
  endfunction

  function [7:0] pick_addr(input [ENTRIES-1:0] one_hot, input [ENTRIES*8-1:0] bytes);
    integer n;
    begin
      pick_addr = 8'd0;
      for (n = 0; n < ENTRIES; n = n + 1) begin
        pick_addr = pick_addr | ({8{one_hot[n]}} & bytes[n*8 +: 8]);
      end
    end
  endfunction

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_offer
      wire [ENTRIES-1:0] chosen;

      for (a = 0; a < ENTRIES; a = a + 1) begin : g_entry
        assign chosen[a] = select[a*4 + b];
      end

      assign offer_o[b] = |chosen;
      assign offer_addr_o[b*8 +: 8] = pick_addr(chosen, entry_bank_addr);
      assign offer_data_o[b*64 +: 64] = pick_data(chosen, entry_data);
    end
  endgenerate

  // PICK
  // The oldest entry on a bank that no higher requester takes is written. It is also the oldest
  // waiting entry of its bank, so the bank's address and data already show it.
  wire [ENTRIES-1:0] takeable;

  generate
    for (a = 0; a < ENTRIES; a = a + 1) begin : g_pick
      wire [ENTRIES-1:0] ahead;

      assign takeable[a] = eligible[a] & |(entry_bank[a*4 +: 4] & free_i);

      for (b = 0; b < ENTRIES; b = b + 1) begin : g_other
        assign ahead[b] = takeable[b] & older_q[b*ENTRIES + a];
      end

      assign grant_entry[a] = takeable[a] & ~|ahead;
    end
  endgenerate

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_grant
      wire [ENTRIES-1:0] on_bank;

      for (a = 0; a < ENTRIES; a = a + 1) begin : g_entry
        assign on_bank[a] = grant_entry[a] & entry_bank[a*4 + b];
      end

      assign grant_o[b] = |on_bank;
    end
  endgenerate

  // RETIREMENT
  // Marked elements are reported one a cycle in arrival order. Each takes the next place in a row
  // of done flags, sized for the elements that may be unreported at once, and the report pointer
  // follows the row. An element written, or dropped in the cycle before, while its place is at the
  // pointer is reported at once, so that a write without contention reports as early as an
  // in-order queue. The push from the port only reaches flops that it enables, because the
  // crossbar input arrives late in the cycle.
  wire reported;

  generate
    if (REPORT != 0) begin : g_report
      localparam PLACES = 16;

      reg  [3:0]           arrival_q;     // places taken up to the cycle before last
      reg                  arrived_q;     // a marked element arrived in the cycle before
      reg                  dropped_q;     // and it had no write
      reg  [3:0]           dropped_place_q;
      reg  [3:0]           pointer_q;     // place of the oldest unreported element
      reg  [PLACES-1:0]    done_q;
      wire [3:0]           arrival = arrival_q + {3'b000, arrived_q};
      wire [ENTRIES-1:0]   at_pointer;
      wire [ENTRIES*4-1:0] place;
      wire [3:0]           written_place;
      wire                 written = |(grant_entry & marked_q);
      wire                 push_marked = push_i & push_report_i;
      wire [PLACES-1:0]    written_bit = {{(PLACES-1){1'b0}}, 1'b1} << written_place;
      wire [PLACES-1:0]    dropped_bit = {{(PLACES-1){1'b0}}, 1'b1} << dropped_place_q;
      wire [PLACES-1:0]    report_bit = {{(PLACES-1){1'b0}}, 1'b1} << pointer_q;
      wire                 written_at_pointer = |(grant_entry & marked_q & at_pointer);
      wire                 dropped_at_pointer = dropped_q & (dropped_place_q == pointer_q);

      for (a = 0; a < ENTRIES; a = a + 1) begin : g_place
        reg [3:0] place_q;

        always @(posedge clk_i) begin
          if (push_entry[a]) begin
            place_q <= arrival;
          end
        end

        assign place[a*4 +: 4] = place_q;
        assign at_pointer[a] = (place_q == pointer_q);
      end

      function [3:0] pick_place(input [ENTRIES-1:0] one_hot, input [ENTRIES*4-1:0] places);
        integer n;
        begin
          pick_place = 4'd0;
          for (n = 0; n < ENTRIES; n = n + 1) begin
            pick_place = pick_place | ({4{one_hot[n]}} & places[n*4 +: 4]);
          end
        end
      endfunction

      assign written_place = pick_place(grant_entry & marked_q, place);
      assign reported = done_q[pointer_q] | written_at_pointer | dropped_at_pointer;

      always @(posedge clk_i) begin
        if (push_marked) begin
          dropped_place_q <= arrival;
        end
      end

      always @(posedge clk_i) begin
        if (~rst_ni) begin
          arrival_q <= 4'd0;
          arrived_q <= 1'b0;
          dropped_q <= 1'b0;
          pointer_q <= 4'd0;
          done_q <= {PLACES{1'b0}};
        end else begin
          arrival_q <= arrival;
          arrived_q <= push_marked;
          dropped_q <= push_marked & ~push_we_i;
          if (reported) begin
            pointer_q <= pointer_q + 4'd1;
          end
          done_q <= (done_q & ~({PLACES{reported}} & report_bit))
                  | ({PLACES{dropped_q & ~dropped_at_pointer}} & dropped_bit)
                  | ({PLACES{written & ~written_at_pointer}} & written_bit);
        end
      end
    end else begin : g_no_report
      assign reported = 1'b0;
    end
  endgenerate

  wire [ENTRIES-1:0] valid_next = (valid_q & ~grant_entry) | push_entry;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      valid_q <= {ENTRIES{1'b0}};
      marked_q <= {ENTRIES{1'b0}};
      fresh_q <= {ENTRIES{1'b0}};
      ready_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      marked_q <= (marked_q & ~push_entry) | (push_entry & {ENTRIES{push_report_i & (REPORT != 0)}});
      fresh_q <= push_entry;
      ready_q <= ~&valid_next;
    end
  end

  assign ready_o = ready_q;
  assign space_next_o = ~&valid_next;
  assign full_o = ~ready_q;
  assign entry_wait_o = pending;
  assign entry_fresh_o = fresh_q;
  assign entry_grant_o = grant_entry;
  assign written_o = |(grant_entry & ~marked_q);
  assign report_o = reported;

endmodule
