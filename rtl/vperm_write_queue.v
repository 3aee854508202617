// Write requester whose entries are written in any order as their banks come free.
module vperm_write_queue #(
  parameter ENTRIES = 4,
  parameter INPUT = 0,        // 1: a push lands in an input register and is offered from there
  parameter REPORT = 0        // 1: marked elements are reported in arrival order, needs INPUT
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
  output [3:0]            offer_o,         // per bank, an element waits for it
  output [31:0]           offer_addr_o,    // per bank, address of its oldest waiting element
  output [63:0]           write_data_o,    // data of the granted element
  input  [3:0]            free_i,          // banks that no higher requester takes
  output [3:0]            claim_o,         // the bank picked, at most one
  output [3:0]            grant_o,         // the bank written, the pick unless cancelled

  // SAME-WORD ORDER
  input  [ENTRIES-1:0]    hold_i,          // not offered this cycle
  input  [ENTRIES-1:0]    cancel_i,        // picked as usual, but not written this cycle
  input                   input_hold_i,    // the same, for the input register
  output [9:0]            fresh_addr_o,    // word of the element pushed in the previous cycle
  output                  input_valid_o,   // the input register holds an element to write
  output [ENTRIES-1:0]    entry_load_o,    // entry loaded from the input register at this edge
  output [ENTRIES-1:0]    entry_wait_o,    // pushed and not yet written
  output [ENTRIES-1:0]    entry_fresh_o,   // pushed in the previous cycle
  output [ENTRIES-1:0]    entry_grant_o,   // written in this cycle
  output [ENTRIES*10-1:0] entry_addr_o,

  // RETIREMENT
  output                  unmarked_o,      // an unmarked element waits to be written
  output                  report_o         // the oldest marked element is done
);

  genvar a;
  genvar b;
  genvar c;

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

  // ENTRY STATE
  // An entry is freed in the cycle in which it is written.
  reg  [ENTRIES-1:0] valid_q;
  reg                ready_q;
  reg  [9:0]         push_addr_q;   // loaded in every cycle

  wire [ENTRIES-1:0] free_entry = ~valid_q;
  wire [ENTRIES-1:0] first_free;
  wire [ENTRIES-1:0] claim_entry;
  wire [ENTRIES-1:0] grant_entry;
  wire               push_write = push_i & push_we_i;

  always @(posedge clk_i) begin
    push_addr_q <= push_addr_i;
  end

  generate
    for (a = 0; a < ENTRIES; a = a + 1) begin : g_free
      if (a == 0) begin : g_first
        assign first_free[a] = free_entry[0];
      end else begin : g_next
        assign first_free[a] = free_entry[a] & ~|free_entry[a-1:0];
      end
    end
  endgenerate

  // INPUT STAGE
  // Without the input register a push takes the lowest free entry at once. With it, the push only
  // loads the register, which is offered in the next cycle like a fresh entry and moves into the
  // lowest free entry at the end of that cycle. The entry's clock gate is enabled from registers
  // alone, whether or not the element is written in that cycle, and the entry is only marked valid
  // when it was not. The crossbar input arrives too late in the cycle to reach a clock gate.
  wire [ENTRIES-1:0] load_entry;
  wire [63:0]        load_data;
  wire [3:0]         load_bank;
  wire               input_write;
  wire               input_eligible;
  wire [3:0]         input_bank;
  wire [7:0]         input_bank_addr;
  wire [63:0]        input_data;
  wire               input_grant;

  generate
    if (INPUT != 0) begin : g_input
      reg         occupied_q;
      reg         we_q;
      reg  [63:0] data_q;
      wire [7:0]  bank_addr;

      always @(posedge clk_i) begin
        if (~rst_ni) begin
          occupied_q <= 1'b0;
        end else begin
          occupied_q <= push_i;
        end
      end

      always @(posedge clk_i) begin
        we_q <= push_we_i;
        data_q <= push_data_i;
      end

      vperm_bank_map u_map (
        .addr_i      (push_addr_q),
        .bank_o      (input_bank),
        .bank_addr_o (bank_addr)
      );

      assign input_write = occupied_q & we_q;
      assign input_eligible = input_write & ~input_hold_i;
      assign input_bank_addr = bank_addr;
      assign input_data = data_q;
      assign load_entry = {ENTRIES{input_write}} & first_free;
      assign load_data = data_q;
      assign load_bank = input_bank;
    end else begin : g_direct
      wire [7:0] unused_push_bank_addr;
      wire       unused_input_hold = input_hold_i;

      vperm_bank_map u_map (
        .addr_i      (push_addr_i),
        .bank_o      (load_bank),
        .bank_addr_o (unused_push_bank_addr)
      );

      assign input_write = 1'b0;
      assign input_eligible = 1'b0;
      assign input_bank = 4'b0000;
      assign input_bank_addr = 8'd0;
      assign input_data = 64'd0;
      assign load_entry = {ENTRIES{push_write}} & first_free;
      assign load_data = push_data_i;
    end
  endgenerate

  wire [9:0] load_addr = (INPUT != 0) ? push_addr_q : push_addr_i;

  // Without the input register the lowest free entry loads the port in every cycle and becomes valid
  // only on a push, so that the port's late push reaches no clock gate.
  wire [ENTRIES-1:0] gate_entry = (INPUT != 0) ? load_entry : first_free;

  // ENTRIES
  wire [ENTRIES*4-1:0]  entry_bank;
  wire [ENTRIES*8-1:0]  entry_bank_addr;
  wire [ENTRIES*64-1:0] entry_data;

  generate
    for (a = 0; a < ENTRIES; a = a + 1) begin : g_entry
      wire        entry_clk;
      reg  [9:0]  addr_q;
      reg  [3:0]  bank_q;
      reg  [63:0] data_q;

      vperm_clock_gate u_gate (
        .clk_i     (clk_i),
        .en_i      (gate_entry[a]),
        .test_en_i (test_en_i),
        .gclk_o    (entry_clk)
      );

      always @(posedge entry_clk) begin
        addr_q <= load_addr;
        bank_q <= load_bank;
        data_q <= load_data;
      end

      assign entry_bank[a*4 +: 4] = bank_q;
      assign entry_bank_addr[a*8 +: 8] = {addr_q[9:5], addr_q[4:2]};
      assign entry_data[a*64 +: 64] = data_q;
      assign entry_addr_o[a*10 +: 10] = addr_q;
    end
  endgenerate

  // AGE
  // Bit a*ENTRIES+b is set when entry a is older than entry b. A loaded entry is the youngest, and
  // the input register is younger than every entry.
  wire [ENTRIES*ENTRIES-1:0] older;

  generate
    for (a = 0; a < ENTRIES; a = a + 1) begin : g_age
      for (b = 0; b < ENTRIES; b = b + 1) begin : g_pair
        if (a != b) begin : g_other
          reg older_q;

          always @(posedge clk_i) begin
            if (~rst_ni) begin
              older_q <= 1'b0;
            end else if (load_entry[b]) begin
              older_q <= 1'b1;
            end else if (load_entry[a]) begin
              older_q <= 1'b0;
            end
          end

          assign older[a*ENTRIES + b] = older_q;
        end else begin : g_self
          assign older[a*ENTRIES + b] = 1'b0;
        end
      end
    end
  endgenerate

  // OFFERS
  // Each bank is offered the oldest waiting element on it. All terms come from registers and the
  // same-word holds, never from another requester's grant. An entry with a cancel input is offered
  // and picked as if it could be written, so that its same-cycle compare stays out of the pick and
  // the write data. It only counts as offered on offer_o when it is not cancelled.
  wire [ENTRIES-1:0] eligible = valid_q & ~hold_i;
  wire [ENTRIES-1:0] asking = eligible & ~cancel_i;
  wire [ENTRIES*4-1:0] select;   // bit a*4+k: entry a is offered to bank k

  generate
    for (a = 0; a < ENTRIES; a = a + 1) begin : g_select
      wire [3:0] bank = entry_bank[a*4 +: 4];

      for (b = 0; b < 4; b = b + 1) begin : g_bank
        wire [ENTRIES-1:0] ahead;
        for (c = 0; c < ENTRIES; c = c + 1) begin : g_other
          assign ahead[c] = eligible[c] & entry_bank[c*4 + b] & older[c*ENTRIES + a];
        end

        assign select[a*4 + b] = eligible[a] & bank[b] & ~|ahead;
      end
    end
  endgenerate

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_offer
      wire [ENTRIES-1:0] chosen;
      wire [ENTRIES-1:0] on_bank;
      wire               input_offer;

      wire [ENTRIES-1:0] asking_on_bank;

      for (a = 0; a < ENTRIES; a = a + 1) begin : g_entry
        assign chosen[a] = select[a*4 + b];
        assign on_bank[a] = eligible[a] & entry_bank[a*4 + b];
        assign asking_on_bank[a] = asking[a] & entry_bank[a*4 + b];
      end

      assign input_offer = input_eligible & input_bank[b] & ~|on_bank;
      assign offer_o[b] = (|asking_on_bank) | input_offer;
      assign offer_addr_o[b*8 +: 8] = pick_addr(chosen, entry_bank_addr) | ({8{input_offer}} & input_bank_addr);
    end
  endgenerate

  // PICK
  // The oldest element on a bank that no higher requester takes is written. It is also the oldest
  // waiting element of its bank, so the bank's address already shows it. Its data is chosen by the
  // pick, because only one element is written in a cycle.
  wire [ENTRIES-1:0] takeable;
  wire               input_takeable = input_eligible & |(input_bank & free_i);

  generate
    for (a = 0; a < ENTRIES; a = a + 1) begin : g_pick
      wire [ENTRIES-1:0] ahead;

      assign takeable[a] = eligible[a] & |(entry_bank[a*4 +: 4] & free_i);

      for (b = 0; b < ENTRIES; b = b + 1) begin : g_other
        assign ahead[b] = takeable[b] & older[b*ENTRIES + a];
      end

      assign claim_entry[a] = takeable[a] & ~|ahead;
    end
  endgenerate

  assign grant_entry = claim_entry & ~cancel_i;
  assign input_grant = input_takeable & ~|takeable;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_grant
      wire [ENTRIES-1:0] claimed_on_bank;
      wire [ENTRIES-1:0] on_bank;

      for (a = 0; a < ENTRIES; a = a + 1) begin : g_entry
        assign claimed_on_bank[a] = claim_entry[a] & entry_bank[a*4 + b];
        assign on_bank[a] = grant_entry[a] & entry_bank[a*4 + b];
      end

      assign claim_o[b] = (|claimed_on_bank) | (input_grant & input_bank[b]);
      assign grant_o[b] = (|on_bank) | (input_grant & input_bank[b]);
    end
  endgenerate

  assign write_data_o = pick_data(claim_entry, entry_data) | ({64{input_grant}} & input_data);

  // OCCUPANCY
  // With the input register, the ready counts the element in it as held, so that an element pushed
  // while ready is high always finds a free entry in the next cycle.
  wire [ENTRIES-1:0] valid_next = (valid_q & ~grant_entry) | (load_entry & ~{ENTRIES{input_grant}});
  wire               space_next;

  // The push comes from the crossbar port late in the cycle, so it selects between the two results
  // at the last level.
  generate
    if (INPUT != 0) begin : g_count
      reg [3:0] held;
      integer   n;

      always @(*) begin
        held = 4'd0;
        for (n = 0; n < ENTRIES; n = n + 1) begin
          held = held + {3'b000, valid_next[n]};
        end
      end

      assign space_next = push_write ? (held < ENTRIES - 1) : (held < ENTRIES);
    end else begin : g_no_count
      assign space_next = ~&valid_next;
    end
  endgenerate

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      valid_q <= {ENTRIES{1'b0}};
      ready_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      ready_q <= space_next;
    end
  end

  // RETIREMENT
  // Marked elements are reported one a cycle in arrival order. Each takes the next place in a row
  // of done flags, sized for the elements that may be unreported at once, and the report pointer
  // follows the row. An element written or dropped while its place is at the pointer is reported
  // at once, so that a write without contention reports as early as an in-order queue.
  wire reported;
  wire unmarked;

  generate
    if (REPORT != 0) begin : g_report
      localparam PLACES = 16;

      reg  [ENTRIES-1:0]   marked_q;
      reg                  input_marked_q;
      reg  [3:0]           arrival_q;     // places taken up to the cycle before last
      reg  [3:0]           input_place_q;
      reg  [3:0]           pointer_q;     // place of the oldest unreported element
      reg  [PLACES-1:0]    done_q;
      wire [3:0]           arrival = arrival_q + {3'b000, input_marked_q};
      wire [ENTRIES-1:0]   at_pointer;
      wire [ENTRIES*4-1:0] place;
      wire [ENTRIES-1:0]   written_entry = grant_entry & marked_q;
      wire                 written_input = input_grant & input_marked_q;
      wire                 written = (|written_entry) | written_input;
      wire                 input_at_pointer = (input_place_q == pointer_q);
      wire                 dropped = input_marked_q & ~input_write;
      wire [3:0]           written_place;
      wire [PLACES-1:0]    written_bit = {{(PLACES-1){1'b0}}, 1'b1} << written_place;
      wire [PLACES-1:0]    dropped_bit = {{(PLACES-1){1'b0}}, 1'b1} << input_place_q;
      wire [PLACES-1:0]    report_bit = {{(PLACES-1){1'b0}}, 1'b1} << pointer_q;
      wire                 written_at_pointer = (|(written_entry & at_pointer)) | (written_input & input_at_pointer);
      wire                 dropped_at_pointer = dropped & input_at_pointer;

      for (a = 0; a < ENTRIES; a = a + 1) begin : g_place
        reg [3:0] place_q;

        always @(posedge clk_i) begin
          if (load_entry[a]) begin
            place_q <= input_place_q;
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

      assign written_place = pick_place(written_entry, place) | ({4{written_input}} & input_place_q);
      assign reported = done_q[pointer_q] | written_at_pointer | dropped_at_pointer;
      assign unmarked = (|(valid_q & ~marked_q)) | (input_write & ~input_marked_q);

      always @(posedge clk_i) begin
        input_place_q <= arrival;
      end

      always @(posedge clk_i) begin
        if (~rst_ni) begin
          marked_q <= {ENTRIES{1'b0}};
          input_marked_q <= 1'b0;
          arrival_q <= 4'd0;
          pointer_q <= 4'd0;
          done_q <= {PLACES{1'b0}};
        end else begin
          marked_q <= (marked_q & ~load_entry) | (load_entry & {ENTRIES{input_marked_q}});
          input_marked_q <= push_i & push_report_i;
          arrival_q <= arrival;
          if (reported) begin
            pointer_q <= pointer_q + 4'd1;
          end
          done_q <= (done_q & ~({PLACES{reported}} & report_bit))
                  | ({PLACES{dropped & ~dropped_at_pointer}} & dropped_bit)
                  | ({PLACES{written & ~written_at_pointer}} & written_bit);
        end
      end
    end else begin : g_no_report
      wire unused_report = push_report_i;

      assign reported = 1'b0;
      assign unmarked = |valid_q;
    end
  endgenerate

  // FRESH ENTRIES
  // Without the input register an entry is compared in the cycle after its push. With it, the
  // input register is compared instead, and the entry that it moves into keeps the result.
  generate
    if (INPUT != 0) begin : g_input_order
      assign entry_fresh_o = {ENTRIES{1'b0}};
      assign entry_load_o = load_entry;
      assign input_valid_o = input_write;
    end else begin : g_entry_order
      reg [ENTRIES-1:0] fresh_q;

      always @(posedge clk_i) begin
        if (~rst_ni) begin
          fresh_q <= {ENTRIES{1'b0}};
        end else begin
          fresh_q <= load_entry;
        end
      end

      assign entry_fresh_o = fresh_q;
      assign entry_load_o = {ENTRIES{1'b0}};
      assign input_valid_o = 1'b0;
    end
  endgenerate

  assign ready_o = ready_q;
  assign space_next_o = space_next;
  assign full_o = ~ready_q;
  assign fresh_addr_o = push_addr_q;
  assign entry_wait_o = valid_q;
  assign entry_grant_o = grant_entry;
  assign unmarked_o = unmarked;
  assign report_o = reported;

endmodule
