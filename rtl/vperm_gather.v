// Gather stage: ring register, index slots and the write-back of each round.
module vperm_gather #(
  parameter NUM_SLOTS = 16
) (
  input          clk_i,
  input          rst_ni,
  input          test_en_i,

  // RING
  input          ring_in_valid_i,
  input          ring_in_last_i,
  input  [7:0]   ring_in_seg_i,
  input  [511:0] ring_in_data_i,
  output         ring_out_valid_o,
  output         ring_out_last_o,
  output [7:0]   ring_out_seg_o,
  output [511:0] ring_out_data_o,

  // SLOT LOAD
  input          load_i,
  input  [4:0]   load_slot_i,
  input  [9:0]   load_addr_i,
  input          load_we_i,
  input          load_use_index_i,
  input  [11:0]  load_index_i,     // {out of range, index}
  input  [63:0]  load_data_i,      // element of the index register
  input  [1:0]   load_lmul_i,

  // WRITE-BACK
  output         write_valid_o,
  output         write_scan_next_o,    // the scan runs in the next cycle
  output [9:0]   write_addr_o,
  output [63:0]  write_data_o,
  input          write_room_i,         // the permute write queue has an entry free
  input          write_taken_i,        // a crossbar element takes the queue input this cycle
  input          write_drained_i,      // every element pushed so far has been written
  output         round_done_o
);

  // RING REGISTER
  reg          ring_valid_q;
  reg          ring_last_q;
  reg  [7:0]   ring_segment_q;
  wire [511:0] ring_data;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      ring_valid_q <= 1'b0;
      ring_last_q <= 1'b0;
    end else begin
      ring_valid_q <= ring_in_valid_i;
      ring_last_q <= ring_in_valid_i & ring_in_last_i;
    end
  end

  // One gate per element keeps each gated clock local to its part of the ring.
  wire [7:0] ring_clk;

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_ring_lane
      reg  [63:0] data_q;

      vperm_clock_gate u_gate (
        .clk_i     (clk_i),
        .en_i      (ring_in_valid_i),
        .test_en_i (test_en_i),
        .gclk_o    (ring_clk[j])
      );

      always @(posedge ring_clk[j]) begin
        data_q <= ring_in_data_i[j*64 +: 64];
      end

      assign ring_data[j*64 +: 64] = data_q;
    end
  endgenerate

  always @(posedge ring_clk[0]) begin
    ring_segment_q <= ring_in_seg_i;
  end

  assign ring_out_valid_o = ring_valid_q;
  assign ring_out_last_o = ring_last_q;
  assign ring_out_seg_o = ring_segment_q;
  assign ring_out_data_o = ring_data;

  // INDEX DECODE
  // An index of VLMAX (256 << lmul) or more selects no element and writes 0.
  wire        read_out_of_range = (|load_data_i[63:11])
                                | (load_data_i[10] & (load_lmul_i != 2'd3))
                                | (load_data_i[9] & (load_lmul_i[1] == 1'b0))
                                | (load_data_i[8] & (load_lmul_i == 2'd0));
  wire [10:0] index = load_use_index_i ? load_index_i[10:0] : load_data_i[10:0];
  wire        zero = load_use_index_i ? load_index_i[11] : read_out_of_range;

  // SLOTS
  // The ring register fans out to the compare and capture of every slot, and its buffer tree is left to layout.
  wire                    clear;
  wire [NUM_SLOTS-1:0]    slot_write;
  wire [NUM_SLOTS-1:0]    slot_zero;
  wire [NUM_SLOTS*10-1:0] slot_addr;
  wire [NUM_SLOTS*64-1:0] slot_data;

  genvar s;
  generate
    for (s = 0; s < NUM_SLOTS; s = s + 1) begin : g_slot
      localparam [4:0] INDEX = s;

      vperm_gather_slot u_slot (
        .clk_i          (clk_i),
        .rst_ni         (rst_ni),
        .test_en_i      (test_en_i),
        .load_i         (load_i & (load_slot_i == INDEX)),
        .clear_i        (clear),
        .load_zero_i    (zero),
        .load_segment_i (index[10:3]),
        .load_lane_i    (index[2:0]),
        .load_addr_i    (load_addr_i),
        .load_we_i      (load_we_i),
        .ring_valid_i   (ring_valid_q),
        .ring_segment_i (ring_segment_q),
        .ring_data_i    (ring_data),
        .write_o        (slot_write[s]),
        .zero_o         (slot_zero[s]),
        .addr_o         (slot_addr[s*10 +: 10]),
        .data_o         (slot_data[s*64 +: 64])
      );
    end
  endgenerate

  // WRITE-BACK SEQUENCE
  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] SCAN = 2'd1;
  localparam [1:0] DRAIN = 2'd2;
  reg  [1:0]       state_q;
  reg  [1:0]       state_next;
  reg  [4:0]       slot_q;
  reg              round_done_q;
  reg  [4:0]       last_slot_q;   // highest slot loaded this round
  reg  [NUM_SLOTS-1:0] select_q;  // one-hot copy of slot_q
  wire             slot_needed = |(select_q & slot_write);
  // The crossbar handshake arrives late, so it is the last term of the advance.
  wire             slot_may_advance = (state_q == SCAN) & (~slot_needed | write_room_i);
  wire             slot_advance = slot_may_advance & ~(slot_needed & write_taken_i);

  // SLOT SELECT
  // The slot under the scan is picked by a one-hot AND-OR rather than a binary mux, because the
  // selected element still passes the permute write queue's input muxes in the same cycle.
  reg  [9:0]       selected_addr;
  reg  [63:0]      selected_data;
  integer          k;

  always @(*) begin
    selected_addr = 10'd0;
    selected_data = 64'd0;
    for (k = 0; k < NUM_SLOTS; k = k + 1) begin
      selected_addr = selected_addr | ({10{select_q[k]}} & slot_addr[k*10 +: 10]);
      selected_data = selected_data | ({64{select_q[k] & ~slot_zero[k]}} & slot_data[k*64 +: 64]);
    end
  end

  always @(*) begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (ring_valid_q & ring_last_q) begin
          state_next = SCAN;
        end
      end
      SCAN: begin
        if (slot_advance & (slot_q == last_slot_q)) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (write_drained_i) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Slots are cleared and the round reported only once the scan has passed the highest loaded
  // slot and the queue has written every element of the round. A count of elements alone can be
  // zero early in the scan, where slots without a write push nothing. The scan stops at the highest
  // loaded slot, so that a round of s loads writes back in s cycles whatever the number of slots.
  always @(posedge clk_i) begin
    if (~rst_ni) begin
      state_q <= IDLE;
      slot_q <= 5'd0;
      select_q <= {{(NUM_SLOTS-1){1'b0}}, 1'b1};
      round_done_q <= 1'b0;
      last_slot_q <= 5'd0;
    end else begin
      if (clear) begin
        last_slot_q <= 5'd0;
      end else if (load_i & (load_slot_i > last_slot_q)) begin
        last_slot_q <= load_slot_i;
      end
      state_q <= state_next;
      if (state_q == IDLE) begin
        slot_q <= 5'd0;
        select_q <= {{(NUM_SLOTS-1){1'b0}}, 1'b1};
      end else if (slot_advance) begin
        slot_q <= slot_q + 5'd1;
        select_q <= {select_q[NUM_SLOTS-2:0], 1'b0};
      end
      round_done_q <= clear;
    end
  end

  assign clear = (state_q == DRAIN) & write_drained_i;
  assign write_valid_o = (state_q == SCAN) & slot_needed;
  assign write_scan_next_o = (state_next == SCAN);
  assign write_addr_o = selected_addr;
  assign write_data_o = selected_data;
  assign round_done_o = round_done_q;

endmodule
