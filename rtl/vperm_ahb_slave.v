// AHB-Lite slave of the register block and fabric side of the register crossing.
module vperm_ahb_slave #(
  parameter NUM_SLOTS = 16
) (
  input         hclk_i,
  input         rst_ni,          // fabric reset, synchronized
  input         rst_async_ni,    // fabric reset, asserted asynchronously, for the outputs alone
  input         core_up_i,       // low while the core reset flag is set, synchronized

  input         ahb_hsel_i,
  input  [31:0] ahb_haddr_i,
  input  [1:0]  ahb_htrans_i,
  input         ahb_hwrite_i,
  input  [2:0]  ahb_hsize_i,
  input  [2:0]  ahb_hburst_i,
  input  [3:0]  ahb_hprot_i,
  input  [31:0] ahb_hwdata_i,
  input         ahb_hready_i,
  output        ahb_hreadyout_o,
  output        ahb_hresp_o,
  output [31:0] ahb_hrdata_o,

  output        req_o,
  output [3:0]  index_o,
  output        write_o,
  output [31:0] wdata_o,
  input         ack_i,           // core domain, not synchronized
  input  [31:0] rdata_i          // core domain, stable while ack_i is high
);

  // REGISTER MAP
  localparam [3:0]  INDEX_ID = 4'd0;
  localparam [3:0]  INDEX_LAST = 4'd11;
  localparam [31:0] SLOT_COUNT = NUM_SLOTS;
  localparam [31:0] ID_VALUE = {16'h5650, 8'd8, SLOT_COUNT[7:0]};

  // STATES
  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_WAIT = 3'd1;        // data phase, crossing not started
  localparam [2:0] STATE_REQUEST = 3'd2;     // request raised
  localparam [2:0] STATE_ERROR = 3'd3;       // first cycle of ERROR
  localparam [2:0] STATE_ERROR_LAST = 3'd4;  // second cycle of ERROR

  // A crossing starts only this many cycles after the fabric reset and the
  // core reset flag have both cleared, so that the core side has armed before
  // it can see the request. From the rise of rst_ni the core side arms at its
  // 16th clk_i edge (synchronizer and stages at the 4th, region flop at the
  // 5th, then ARM_HOLD), at most 17 x 943 ps = 16.0 ns later with one edge
  // lost to metastability. Here the flag clears at the 4th hclk_i edge and the
  // request rises at edge START_HOLD + 5, more than (START_HOLD + 4) x 2 ns =
  // 20 ns after the rise. The margin also covers the last acknowledge of a
  // crossing abandoned by a fabric reset.
  localparam [2:0] START_HOLD = 3'd6;

  reg  [2:0]  state_q;
  reg         ready_q;
  reg         resp_q;
  reg         req_q;
  reg  [2:0]  hold_q;
  reg  [3:0]  phase_index_q;
  reg         phase_write_q;
  reg  [3:0]  index_q;
  reg         write_q;
  reg  [31:0] wdata_q;
  reg  [31:0] rdata_q;
  wire        ack_sync;

  // ADDRESS PHASE DECODE
  wire [3:0] address_index = ahb_haddr_i[5:2];
  wire       address_aligned = ahb_haddr_i[1:0] == 2'd0;
  wire       address_in_map = (ahb_haddr_i[11:6] == 6'd0) & (address_index <= INDEX_LAST);
  wire       size_word = ahb_hsize_i == 3'b010;
  wire       address_legal = address_aligned & address_in_map & size_word;
  wire       address_core = address_index != INDEX_ID;
  wire       idle_phase = (state_q == STATE_IDLE) | (state_q == STATE_ERROR_LAST);
  wire       accept = rst_ni & ahb_hsel_i & ahb_htrans_i[1] & ahb_hready_i & idle_phase;

  // CROSSING CONDITIONS
  wire core_down = ~core_up_i;
  wire start = (state_q == STATE_WAIT) & ~core_down & (hold_q == 3'd0) & ~ack_sync;
  wire complete = (state_q == STATE_REQUEST) & ~core_down & ack_sync;

  // ACKNOWLEDGE SYNCHRONIZER
  // Never reset, so that it follows the core through a fabric reset.
  vperm_sync u_ack_sync (
    .clk_i  (hclk_i),
    .rst_ni (1'b1),
    .d_i    (ack_i),
    .q_o    (ack_sync)
  );

  // START HOLD
  always @(posedge hclk_i) begin
    if (!rst_ni || core_down) begin
      hold_q <= START_HOLD;
    end else if (hold_q != 3'd0) begin
      hold_q <= hold_q - 3'd1;
    end
  end

  // TRANSFER STATE
  always @(posedge hclk_i) begin
    if (!rst_ni) begin
      state_q <= STATE_IDLE;
      ready_q <= 1'b1;
      resp_q <= 1'b0;
      req_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE, STATE_ERROR_LAST: begin
          state_q <= STATE_IDLE;
          ready_q <= 1'b1;
          resp_q <= 1'b0;
          if (accept && !address_legal) begin
            state_q <= STATE_ERROR;
            ready_q <= 1'b0;
            resp_q <= 1'b1;
          end else if (accept && address_core) begin
            state_q <= STATE_WAIT;
            ready_q <= 1'b0;
          end
        end
        STATE_WAIT: begin
          if (core_down) begin
            state_q <= STATE_ERROR;
            resp_q <= 1'b1;
          end else if (start) begin
            state_q <= STATE_REQUEST;
            req_q <= 1'b1;
          end
        end
        STATE_REQUEST: begin
          if (core_down) begin
            state_q <= STATE_ERROR;
            resp_q <= 1'b1;
            req_q <= 1'b0;
          end else if (complete) begin
            state_q <= STATE_IDLE;
            ready_q <= 1'b1;
            req_q <= 1'b0;
          end
        end
        STATE_ERROR: begin
          state_q <= STATE_ERROR_LAST;
          ready_q <= 1'b1;
        end
        default: begin
          state_q <= STATE_IDLE;
          ready_q <= 1'b1;
          resp_q <= 1'b0;
          req_q <= 1'b0;
        end
      endcase
    end
  end

  // ADDRESS PHASE REGISTERS
  always @(posedge hclk_i) begin
    if (accept) begin
      phase_index_q <= address_index;
      phase_write_q <= ahb_hwrite_i;
    end
  end

  // CROSSING REGISTERS
  // Loaded only when a crossing starts, so they stay stable until the
  // acknowledge has been seen low again.
  always @(posedge hclk_i) begin
    if (start) begin
      index_q <= phase_index_q;
      write_q <= phase_write_q;
      wdata_q <= ahb_hwdata_i;
    end
  end

  // READ DATA
  // Zero except in the last cycle of a read: loaded at the read's completion and cleared at the
  // edge that ends its data phase. No reset, because ready_q is held high in reset and clears it.
  always @(posedge hclk_i) begin
    if (accept) begin
      rdata_q <= (address_legal && !address_core && !ahb_hwrite_i) ? ID_VALUE : 32'd0;
    end else if (complete && !write_q) begin
      rdata_q <= rdata_i;
    end else if (ready_q) begin
      rdata_q <= 32'd0;
    end
  end

  // OUTPUTS
  // Reset forces HREADYOUT high and HRESP to OKAY at once, not at the next
  // edge, because AHB-Lite requires this for the whole reset. Only these
  // gates see the asynchronous assertion, and no flop takes state from it.
  assign ahb_hreadyout_o = ready_q | ~rst_async_ni;
  assign ahb_hresp_o = resp_q & rst_async_ni;
  assign ahb_hrdata_o = rdata_q & {32{rst_async_ni}};
  assign req_o = req_q;
  assign index_o = index_q;
  assign write_o = write_q;
  assign wdata_o = wdata_q;

  // INPUTS NOT DECODED
  wire unused_inputs = ^{ahb_haddr_i[31:12], ahb_htrans_i[0], ahb_hburst_i, ahb_hprot_i};

endmodule
