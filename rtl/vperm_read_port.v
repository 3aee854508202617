// Execution-lane read port with its request queue, read register and response buffer.
module vperm_read_port (
  input          clk_i,
  input          rst_ni,
  input          test_en_i,

  input          req_valid_i,
  output         req_ready_o,
  input  [9:0]   req_addr_i,

  output         rsp_valid_o,
  input          rsp_ready_i,
  output [63:0]  rsp_data_o,

  output         arb_valid_o,
  output [3:0]   arb_bank_o,
  output [7:0]   arb_addr_o,
  input          arb_grant_i,
  input  [255:0] bank_rdata_i,

  output [2:0]   arb_entry_valid_o,
  output [2:0]   arb_entry_fresh_o,
  output [29:0]  arb_entry_addr_o,  // word address of every queued request, head first
  output [9:0]   arb_fresh_addr_o   // word address of the last push
);

  localparam RESPONSE_DEPTH = 4;

  // REQUEST QUEUE
  // The bank is mapped before the queue. The execution-lane budget leaves room for it at the port,
  // and this keeps the highest priority class quick in the arbitration cycle.
  wire [3:0]  push_bank;
  wire [7:0]  push_bank_addr;
  wire        head_valid;
  wire [13:0] head_data;
  wire        unused_request_space;

  vperm_bank_map u_map (
    .addr_i      (req_addr_i),
    .bank_o      (push_bank),
    .bank_addr_o (push_bank_addr)
  );

  vperm_skid_buffer #(
    .WIDTH       (14),
    .DEPTH       (3),
    .ORDERED     (1),
    .FIELD_WIDTH (10)
  ) u_request (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .test_en_i     (test_en_i),
    .push_i        (req_valid_i & req_ready_o),
    .push_data_i   ({push_bank, push_bank_addr, req_addr_i[1:0]}),
    .ready_o       (req_ready_o),
    .space_next_o  (unused_request_space),
    .pop_i         (arb_grant_i),
    .head_valid_o  (head_valid),
    .head_data_o   (head_data),
    .entry_valid_o (arb_entry_valid_o),
    .entry_fresh_o (arb_entry_fresh_o),
    .entry_field_o (arb_entry_addr_o)
  );

  // The entry keeps the low row bits after the bank address, so that its low ten bits are the word
  // address for the same-word order.
  wire unused_head_row = ^head_data[1:0];

  // The word of the last push is also kept in a register loaded in every cycle, so that the
  // same-word compare of a fresh request needs no pick among the entries.
  reg [9:0] fresh_addr_q;

  always @(posedge clk_i) begin
    fresh_addr_q <= req_addr_i;
  end

  assign arb_fresh_addr_o = fresh_addr_q;
  assign arb_bank_o = head_data[13:10];
  assign arb_addr_o = head_data[9:2];

  // CREDITS
  // A request goes to the arbiter only with a free response entry, so that a read never stalls after
  // its bank access. The count after the grant is formed first and the response handshake from the
  // port selects the result late.
  reg        credit_q;
  reg  [2:0] inflight_q;
  wire       deliver = rsp_valid_o & rsp_ready_i;
  wire [2:0] inflight_granted = arb_grant_i ? inflight_q + 3'd1 : inflight_q;
  wire [2:0] inflight_delivered = inflight_granted - 3'd1;
  wire       credit_granted = (inflight_granted < RESPONSE_DEPTH);
  wire       credit_delivered = (inflight_delivered < RESPONSE_DEPTH);

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      inflight_q <= 3'd0;
      credit_q <= 1'b1;
    end else begin
      inflight_q <= deliver ? inflight_delivered : inflight_granted;
      credit_q <= deliver ? credit_delivered : credit_granted;
    end
  end

  assign arb_valid_o = head_valid & credit_q;

  // BANK SELECT AND READ REGISTER
  reg  [3:0]  select_q;
  reg         read_valid_q;
  reg  [63:0] read_data_q;
  wire [63:0] bank_data;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      select_q <= 4'b0000;
      read_valid_q <= 1'b0;
    end else begin
      select_q <= arb_grant_i ? arb_bank_o : 4'b0000;
      read_valid_q <= |select_q;
    end
  end

  assign bank_data = ({64{select_q[0]}} & bank_rdata_i[63:0])
                   | ({64{select_q[1]}} & bank_rdata_i[127:64])
                   | ({64{select_q[2]}} & bank_rdata_i[191:128])
                   | ({64{select_q[3]}} & bank_rdata_i[255:192]);

  always @(posedge clk_i) begin
    read_data_q <= bank_data;
  end

  // RESPONSE BUFFER
  wire unused_response_ready;

  vperm_output_buffer #(
    .WIDTH (64),
    .DEPTH (RESPONSE_DEPTH)
  ) u_response (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .test_en_i    (test_en_i),
    .push_i       (read_valid_q),
    .push_data_i  (read_data_q),
    .ready_o      (unused_response_ready),
    .pop_i        (deliver),
    .head_valid_o (rsp_valid_o),
    .head_data_o  (rsp_data_o)
  );

endmodule
