// Core-domain registers and counters, and core side of the register crossing.
module vperm_csr (
  input         clk_i,
  input         rst_ni,            // synchronized core reset

  input         req_i,             // fabric domain, not synchronized
  input  [3:0]  index_i,           // register number, stable while req_i is high
  input         write_i,
  input  [31:0] wdata_i,
  output        ack_o,
  output [31:0] rdata_o,

  input         busy_i,
  input  [2:0]  inflight_i,
  input         bank_stall_i,
  input         done_slide_i,
  input         done_gather_i,
  input         done_compress_i,
  input         done_reverse_i,
  input         refused_i,
  input  [3:0]  refused_cause_i,
  input  [1:0]  refused_id_i
);

  // REGISTER MAP
  localparam [3:0] INDEX_CTRL = 4'd1;
  localparam [3:0] INDEX_STATUS = 4'd2;
  localparam [3:0] INDEX_ERROR = 4'd3;
  localparam [3:0] INDEX_CYCLES = 4'd4;
  localparam [3:0] INDEX_BUSY_CYCLES = 4'd5;
  localparam [3:0] INDEX_STALL_CYCLES = 4'd6;
  localparam [3:0] INDEX_SLIDE_COUNT = 4'd7;
  localparam [3:0] INDEX_GATHER_COUNT = 4'd8;
  localparam [3:0] INDEX_COMPRESS_COUNT = 4'd9;
  localparam [3:0] INDEX_REVERSE_COUNT = 4'd10;
  localparam [3:0] INDEX_REFUSED_COUNT = 4'd11;

  // After reset the request is ignored for this many cycles before it may
  // be seen low. A request raised by the fabric before it saw the core reset
  // is then already withdrawn and can never be taken for a new one.
  localparam [3:0] ARM_HOLD = 4'd10;

  wire        req_sync;
  reg  [3:0]  arm_hold_q;
  reg         armed_q;
  reg         ack_q;
  reg  [31:0] rdata_q;
  reg  [31:0] read_value;
  reg         enable_q;
  reg  [3:0]  error_q;
  reg  [1:0]  error_id_q;
  reg  [31:0] cycles_q;
  reg  [31:0] busy_cycles_q;
  reg  [31:0] stall_cycles_q;
  reg  [31:0] slide_count_q;
  reg  [31:0] gather_count_q;
  reg  [31:0] compress_count_q;
  reg  [31:0] reverse_count_q;
  reg  [31:0] refused_count_q;

  // REQUEST SYNCHRONIZER
  // Never reset, so that it follows the fabric through a core reset.
  vperm_sync u_req_sync (
    .clk_i  (clk_i),
    .rst_ni (1'b1),
    .d_i    (req_i),
    .q_o    (req_sync)
  );

  // HANDSHAKE
  wire perform = armed_q & req_sync & ~ack_q;
  wire write_access = perform & write_i;

  always @(posedge clk_i) begin
    if (!rst_ni) begin
      arm_hold_q <= ARM_HOLD;
      armed_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (arm_hold_q != 4'd0) begin
        arm_hold_q <= arm_hold_q - 4'd1;
      end
      if (arm_hold_q == 4'd0 && !req_sync) begin
        armed_q <= 1'b1;
      end
      if (!req_sync) begin
        ack_q <= 1'b0;
      end else if (perform) begin
        ack_q <= 1'b1;
      end
    end
  end

  // READ
  always @(*) begin
    case (index_i)
      INDEX_CTRL: read_value = {31'd0, enable_q};
      INDEX_STATUS: read_value = {25'd0, inflight_i, 3'd0, busy_i};
      INDEX_ERROR: read_value = {22'd0, error_id_q, 4'd0, error_q};
      INDEX_CYCLES: read_value = cycles_q;
      INDEX_BUSY_CYCLES: read_value = busy_cycles_q;
      INDEX_STALL_CYCLES: read_value = stall_cycles_q;
      INDEX_SLIDE_COUNT: read_value = slide_count_q;
      INDEX_GATHER_COUNT: read_value = gather_count_q;
      INDEX_COMPRESS_COUNT: read_value = compress_count_q;
      INDEX_REVERSE_COUNT: read_value = reverse_count_q;
      INDEX_REFUSED_COUNT: read_value = refused_count_q;
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk_i) begin
    if (perform && !write_i) begin
      rdata_q <= read_value;
    end
  end

  // CONTROL
  always @(posedge clk_i) begin
    if (!rst_ni) begin
      enable_q <= 1'b1;
    end else if (write_access && index_i == INDEX_CTRL) begin
      enable_q <= wdata_i[0];
    end
  end

  // ERROR
  // A refusal in the same cycle as a clearing write keeps its bits set.
  wire [3:0] error_clear = (write_access && index_i == INDEX_ERROR) ? wdata_i[3:0] : 4'd0;
  wire [3:0] error_set = refused_i ? refused_cause_i : 4'd0;

  always @(posedge clk_i) begin
    if (!rst_ni) begin
      error_q <= 4'd0;
      error_id_q <= 2'd0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_set;
      if (refused_i) begin
        error_id_q <= refused_id_i;
      end
    end
  end

  // COUNTERS
  // A write to CYCLES clears every counter, whatever the data and the enable.
  wire clear_counters = write_access & (index_i == INDEX_CYCLES);

  always @(posedge clk_i) begin
    if (!rst_ni || clear_counters) begin
      cycles_q <= 32'd0;
      busy_cycles_q <= 32'd0;
      stall_cycles_q <= 32'd0;
      slide_count_q <= 32'd0;
      gather_count_q <= 32'd0;
      compress_count_q <= 32'd0;
      reverse_count_q <= 32'd0;
      refused_count_q <= 32'd0;
    end else if (enable_q) begin
      cycles_q <= cycles_q + 32'd1;
      busy_cycles_q <= busy_cycles_q + {31'd0, busy_i};
      stall_cycles_q <= stall_cycles_q + {31'd0, bank_stall_i};
      slide_count_q <= slide_count_q + {31'd0, done_slide_i};
      gather_count_q <= gather_count_q + {31'd0, done_gather_i};
      compress_count_q <= compress_count_q + {31'd0, done_compress_i};
      reverse_count_q <= reverse_count_q + {31'd0, done_reverse_i};
      refused_count_q <= refused_count_q + {31'd0, refused_i};
    end
  end

  // OUTPUTS
  assign ack_o = ack_q;
  assign rdata_o = rdata_q;

  // WRITE DATA NOT STORED
  wire unused_wdata = ^wdata_i[31:4];

endmodule
