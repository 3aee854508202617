`timescale 1ns/1ps

module four_state_tb;
  localparam real CORE_PERIOD_NS = 0.943;
  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam int  RESET_CYCLES = 10;
  localparam int  IDLE_BEFORE = 100;      // core cycles idle after the reset
  localparam int  IDLE_AFTER = 200;       // and after the traffic
  localparam int  WAIT_LIMIT = 2000;      // cycles for any handshake or completion

  localparam bit [3:0] OP_SLIDEUP   = 4'd0;
  localparam bit [3:0] OP_SLIDEDOWN = 4'd1;
  localparam bit [3:0] OP_GATHER_VX = 4'd5;
  localparam bit [3:0] OP_REVERSE   = 4'd7;
  localparam bit [3:0] OP_ILLEGAL   = 4'd9;

  // CLOCKS AND RESETS
  logic clk_i = 1'b0;
  logic hclk_i = 1'b0;
  logic rst_ni = 1'b0;
  logic hresetn_i = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) clk_i = ~clk_i;

  initial begin
    #0.313;
    forever #(FABRIC_PERIOD_NS / 2.0) hclk_i = ~hclk_i;
  end

  // INPUTS
  // Every input is known from the start except the data buses, which stay
  // unknown throughout, so that no control value may depend on data.
  logic [7:0]   ex_rd0_req_valid_i = '0;
  logic [79:0]  ex_rd0_req_addr_i = '0;
  logic [7:0]   ex_rd1_req_valid_i = '0;
  logic [79:0]  ex_rd1_req_addr_i = '0;
  logic [7:0]   ex_wr_valid_i = '0;
  logic [79:0]  ex_wr_addr_i = '0;
  logic [511:0] ex_wr_data_i = 'x;
  logic [7:0]   lsu_ld_valid_i = '0;
  logic [79:0]  lsu_ld_addr_i = '0;
  logic [511:0] lsu_ld_data_i = 'x;
  logic [7:0]   lsu_st_req_valid_i = '0;
  logic [79:0]  lsu_st_req_addr_i = '0;

  logic         seq_issue_valid_i = 1'b0;
  logic [1:0]   seq_issue_id_i = '0;
  logic [3:0]   seq_issue_op_i = '0;
  logic [4:0]   seq_issue_vd_i = '0;
  logic [4:0]   seq_issue_vs2_i = '0;
  logic [4:0]   seq_issue_vs1_i = '0;
  logic         seq_issue_vm_i = 1'b1;
  logic [1:0]   seq_issue_lmul_i = '0;
  logic [11:0]  seq_issue_vl_i = '0;
  logic [63:0]  seq_issue_scalar_i = '0;
  // no producer or outside reader in flight: 256 passes for every id
  logic [35:0]  seq_watermarks = {4{9'd256}};

  logic         ahb_hsel_i = 1'b0;
  logic [31:0]  ahb_haddr_i = '0;
  logic [1:0]   ahb_htrans_i = 2'b00;
  logic         ahb_hwrite_i = 1'b0;
  logic [31:0]  ahb_hwdata_i = 'x;

  // OUTPUTS
  wire [7:0]   ex_rd0_req_ready_o;
  wire [7:0]   ex_rd0_rsp_valid_o;
  wire [511:0] ex_rd0_rsp_data_o;
  wire [7:0]   ex_rd1_req_ready_o;
  wire [7:0]   ex_rd1_rsp_valid_o;
  wire [511:0] ex_rd1_rsp_data_o;
  wire [7:0]   ex_wr_ready_o;
  wire [7:0]   lsu_ld_ready_o;
  wire [7:0]   lsu_st_req_ready_o;
  wire [7:0]   lsu_st_rsp_valid_o;
  wire [511:0] lsu_st_rsp_data_o;
  wire         seq_issue_ready_o;
  wire [35:0]  seq_vd_written_o;
  wire [3:0]   seq_done_o;
  wire [3:0]   seq_error_o;
  wire         ahb_hreadyout_o;
  wire         ahb_hresp_o;
  wire [31:0]  ahb_hrdata_o;
  wire [65:0]  scan_out_o;

  vperm dut (
    .clk_i              (clk_i),
    .rst_ni             (rst_ni),
    .hclk_i             (hclk_i),
    .hresetn_i          (hresetn_i),
    .scan_en_i          (1'b0),
    .test_mode_i        (1'b0),
    .scan_in_i          (66'd0),
    .scan_out_o         (scan_out_o),
    .ex_rd0_req_valid_i (ex_rd0_req_valid_i),
    .ex_rd0_req_ready_o (ex_rd0_req_ready_o),
    .ex_rd0_req_addr_i  (ex_rd0_req_addr_i),
    .ex_rd0_rsp_valid_o (ex_rd0_rsp_valid_o),
    .ex_rd0_rsp_ready_i (8'hff),
    .ex_rd0_rsp_data_o  (ex_rd0_rsp_data_o),
    .ex_rd1_req_valid_i (ex_rd1_req_valid_i),
    .ex_rd1_req_ready_o (ex_rd1_req_ready_o),
    .ex_rd1_req_addr_i  (ex_rd1_req_addr_i),
    .ex_rd1_rsp_valid_o (ex_rd1_rsp_valid_o),
    .ex_rd1_rsp_ready_i (8'hff),
    .ex_rd1_rsp_data_o  (ex_rd1_rsp_data_o),
    .ex_wr_valid_i      (ex_wr_valid_i),
    .ex_wr_ready_o      (ex_wr_ready_o),
    .ex_wr_addr_i       (ex_wr_addr_i),
    .ex_wr_data_i       (ex_wr_data_i),
    .lsu_ld_valid_i     (lsu_ld_valid_i),
    .lsu_ld_ready_o     (lsu_ld_ready_o),
    .lsu_ld_addr_i      (lsu_ld_addr_i),
    .lsu_ld_data_i      (lsu_ld_data_i),
    .lsu_st_req_valid_i (lsu_st_req_valid_i),
    .lsu_st_req_ready_o (lsu_st_req_ready_o),
    .lsu_st_req_addr_i  (lsu_st_req_addr_i),
    .lsu_st_rsp_valid_o (lsu_st_rsp_valid_o),
    .lsu_st_rsp_ready_i (8'hff),
    .lsu_st_rsp_data_o  (lsu_st_rsp_data_o),
    .seq_issue_valid_i  (seq_issue_valid_i),
    .seq_issue_ready_o  (seq_issue_ready_o),
    .seq_issue_id_i     (seq_issue_id_i),
    .seq_issue_op_i     (seq_issue_op_i),
    .seq_issue_vd_i     (seq_issue_vd_i),
    .seq_issue_vs2_i    (seq_issue_vs2_i),
    .seq_issue_vs1_i    (seq_issue_vs1_i),
    .seq_issue_vm_i     (seq_issue_vm_i),
    .seq_issue_lmul_i   (seq_issue_lmul_i),
    .seq_issue_vl_i     (seq_issue_vl_i),
    .seq_issue_scalar_i (seq_issue_scalar_i),
    .seq_vs2_written_i  (seq_watermarks),
    .seq_vs1_written_i  (seq_watermarks),
    .seq_vd_consumed_i  (seq_watermarks),
    .seq_vd_written_o   (seq_vd_written_o),
    .seq_done_o         (seq_done_o),
    .seq_error_o        (seq_error_o),
    .ahb_hsel_i         (ahb_hsel_i),
    .ahb_haddr_i        (ahb_haddr_i),
    .ahb_htrans_i       (ahb_htrans_i),
    .ahb_hwrite_i       (ahb_hwrite_i),
    .ahb_hsize_i        (3'd2),
    .ahb_hburst_i       (3'd0),
    .ahb_hprot_i        (4'b0011),
    .ahb_hwdata_i       (ahb_hwdata_i),
    .ahb_hready_i       (ahb_hreadyout_o),
    .ahb_hreadyout_o    (ahb_hreadyout_o),
    .ahb_hresp_o        (ahb_hresp_o),
    .ahb_hrdata_o       (ahb_hrdata_o)
  );

  // MONITORS
  // The control outputs are sampled mid-cycle in their own clock domain,
  // from the first cycle after that domain's reset ends.
  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;
  int core_cycles = 0;
  int fabric_cycles = 0;
  int unknown_values = 0;
  int problems = 0;
  int reports_left = 20;

  function automatic void unknown(string name, logic [63:0] value, int cycle, string domain);
    unknown_values++;
    if (reports_left > 0) begin
      reports_left--;
      $display("FAIL: %s is %b in %s cycle %0d after reset", name, value, domain, cycle);
    end
  endfunction

  `define CORE_CONTROL(name) if ($isunknown(name)) unknown(`"name`", 64'(name), core_cycles, "core");
  `define FABRIC_CONTROL(name) if ($isunknown(name)) unknown(`"name`", 64'(name), fabric_cycles, "fabric");

  always @(negedge clk_i) begin
    if (core_checking) begin
      `CORE_CONTROL(ex_rd0_req_ready_o)
      `CORE_CONTROL(ex_rd0_rsp_valid_o)
      `CORE_CONTROL(ex_rd1_req_ready_o)
      `CORE_CONTROL(ex_rd1_rsp_valid_o)
      `CORE_CONTROL(ex_wr_ready_o)
      `CORE_CONTROL(lsu_ld_ready_o)
      `CORE_CONTROL(lsu_st_req_ready_o)
      `CORE_CONTROL(lsu_st_rsp_valid_o)
      `CORE_CONTROL(seq_issue_ready_o)
      `CORE_CONTROL(seq_vd_written_o)
      `CORE_CONTROL(seq_done_o)
      `CORE_CONTROL(seq_error_o)
      core_cycles++;
    end
  end

  always @(negedge hclk_i) begin
    if (fabric_checking) begin
      `FABRIC_CONTROL(ahb_hreadyout_o)
      `FABRIC_CONTROL(ahb_hresp_o)
      fabric_cycles++;
    end
  end

  function automatic void problem(string message);
    problems++;
    $display("FAIL: %s", message);
  endfunction

  // TRAFFIC
  // Valids and addresses change at the falling edge. A request counts as
  // taken at the rising edge if ready was high at the falling edge before.
  int transfers = 0;
  int instructions = 0;
  int ahb_accesses = 0;

  `define SEND(port, valid, ready, address_port, address) \
    begin \
      logic [7:0] pending; \
      logic [7:0] taken; \
      int waited; \
      pending = 8'hff; \
      waited = 0; \
      while (pending !== 8'h00 && waited < WAIT_LIMIT) begin \
        @(negedge clk_i); \
        valid = pending; \
        address_port = {8{address}}; \
        taken = pending & ready; \
        @(posedge clk_i); \
        pending = pending & ~taken; \
        waited++; \
      end \
      @(negedge clk_i); \
      valid = 8'h00; \
      if (pending !== 8'h00) \
        problem($sformatf("%s request to 0x%03h not taken by every tile", port, address)); \
      transfers++; \
    end

  task automatic lane_traffic();
    for (int row = 0; row < 4; row++) begin
      `SEND("ex_wr", ex_wr_valid_i, ex_wr_ready_o, ex_wr_addr_i, {5'd1, 5'(row)})
      `SEND("lsu_ld", lsu_ld_valid_i, lsu_ld_ready_o, lsu_ld_addr_i, {5'd2, 5'(row)})
    end
    `SEND("ex_rd0", ex_rd0_req_valid_i, ex_rd0_req_ready_o, ex_rd0_req_addr_i, {5'd1, 5'd0})
    `SEND("ex_rd1", ex_rd1_req_valid_i, ex_rd1_req_ready_o, ex_rd1_req_addr_i, {5'd2, 5'd1})
    `SEND("lsu_st", lsu_st_req_valid_i, lsu_st_req_ready_o, lsu_st_req_addr_i, {5'd1, 5'd2})
  endtask

  task automatic run(bit [1:0] id, bit [3:0] op, bit [4:0] vd, bit [4:0] vs2, bit [11:0] vl, bit [63:0] scalar);
    int waited;
    bit taken;
    taken = 1'b0;
    waited = 0;
    while (!taken && waited < WAIT_LIMIT) begin
      @(negedge clk_i);
      seq_issue_valid_i = 1'b1;
      seq_issue_id_i = id;
      seq_issue_op_i = op;
      seq_issue_vd_i = vd;
      seq_issue_vs2_i = vs2;
      seq_issue_vl_i = vl;
      seq_issue_scalar_i = scalar;
      taken = seq_issue_ready_o === 1'b1;
      @(posedge clk_i);
      waited++;
    end
    @(negedge clk_i);
    seq_issue_valid_i = 1'b0;
    if (!taken) begin
      problem($sformatf("instruction %0d (op %0d) not issued", id, op));
      return;
    end
    waited = 0;
    while (seq_done_o[id] !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk_i);
      waited++;
    end
    if (seq_done_o[id] !== 1'b1)
      problem($sformatf("instruction %0d (op %0d) not done after %0d cycles", id, op, WAIT_LIMIT));
    instructions++;
  endtask

  task automatic ahb(bit write, bit [31:0] address);
    int waited;
    bit ready;
    @(negedge hclk_i);
    ahb_hsel_i = 1'b1;
    ahb_htrans_i = 2'b10;
    ahb_haddr_i = address;
    ahb_hwrite_i = write;
    waited = 0;
    do begin
      ready = ahb_hreadyout_o === 1'b1;
      @(posedge hclk_i);
      waited++;
    end while (!ready && waited < WAIT_LIMIT);
    @(negedge hclk_i);
    ahb_hsel_i = 1'b0;
    ahb_htrans_i = 2'b00;
    waited = 0;
    do begin
      ready = ahb_hreadyout_o === 1'b1;
      @(posedge hclk_i);
      waited++;
    end while (!ready && waited < WAIT_LIMIT);
    if (!ready)
      problem($sformatf("AHB access to 0x%02h not completed", address));
    ahb_accesses++;
  endtask

  task automatic ahb_traffic();
    ahb(1'b0, 32'h00);     // ID
    ahb(1'b0, 32'h08);     // STATUS, across the handshake
    ahb(1'b1, 32'h04);     // CTRL, with unknown data
    ahb(1'b0, 32'h10);     // CYCLES
    ahb(1'b0, 32'h40);     // no register: ERROR
    ahb(1'b1, 32'h0c);     // ERROR, with unknown data
    ahb(1'b0, 32'h0c);
  endtask

  task automatic core_traffic();
    lane_traffic();
    run(2'd0, OP_SLIDEUP, 5'd4, 5'd1, 12'd256, 64'd3);
    run(2'd1, OP_REVERSE, 5'd6, 5'd1, 12'd100, 64'd0);
    run(2'd2, OP_GATHER_VX, 5'd8, 5'd2, 12'd256, 64'd5);
    run(2'd3, OP_ILLEGAL, 5'd10, 5'd1, 12'd256, 64'd0);
    run(2'd0, OP_SLIDEDOWN, 5'd12, 5'd1, 12'd200, 64'd17);
    lane_traffic();
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(negedge clk_i);
    @(negedge hclk_i);
    hresetn_i = 1'b1;
    @(negedge clk_i);
    rst_ni = 1'b1;
    fork
      begin
        @(negedge hclk_i);
        fabric_checking = 1'b1;
      end
      begin
        @(negedge clk_i);
        core_checking = 1'b1;
      end
    join

    repeat (IDLE_BEFORE) @(negedge clk_i);
    fork
      core_traffic();
      ahb_traffic();
    join
    repeat (IDLE_AFTER) @(negedge clk_i);

    $display("four-state: %0d core and %0d fabric cycles checked after reset, %0d transfers, %0d instructions, %0d AHB accesses",
             core_cycles, fabric_cycles, transfers, instructions, ahb_accesses);
    if (unknown_values || problems)
      $error("FAIL: %0d unknown control values, %0d traffic problems", unknown_values, problems);
    else
      $display("four-state: no control output unknown after reset");
    $finish;
  end

endmodule
