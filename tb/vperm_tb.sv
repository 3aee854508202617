`timescale 1ns/1ps

module vperm_tb;
  import vperm_ref_pkg::*;

  // PORT-VISIBLE LATENCIES
  localparam int READ_LATENCY            = 4;   // request handshake to response valid
  localparam int STORE_READ_LATENCY      = 4;
  localparam int REFUSED_LATENCY         = 3;   // at most, issue handshake to seq_done_o with seq_error_o
  localparam int EMPTY_LATENCY           = 4;   // at most, nothing to write
  localparam int PERMUTE_FIXED           = 21;  // slide, reverse, compress: at most N + 21
  localparam int PERMUTE_MASK_FIXED      = 23;  // and N + 23 + m with mask rows
  localparam int GATHER_ROUND_FIXED      = 30;  // round k: at most P' + 2 s_k + 30
  localparam int GATHER_START            = 10;  // gather: at most 10 + rounds, plus 3m + 7 masked
  localparam int GATHER_MASK_FIXED       = 7;
  localparam int SLIDE_PASS_LIMIT        = 16;  // 9 cycles of command and status path and 7 from SRAM to SRAM
  localparam int RING_CHECK              = 94;  // vrgather.vv LMUL 1, vl 256 less vl 128, one cycle a hop

  // PORT RULES
  localparam int CORE_RESET_ASSERT_EDGES = 5;   // edges a1 to a5 may still complete handshakes
  localparam int CORE_RELEASE_LOW        = 7;   // readies low in cycles 0 to 6 after rst_ni rises
  localparam int CORE_RELEASE_HIGH       = 8;   // and high by cycle 8
  localparam int FABRIC_RESET_EDGES      = 1;   // hclk edges after hresetn_i falls until the port is quiet
  localparam int FABRIC_FIRST_EDGE       = 5;   // first hclk edge after release that samples a transfer
  localparam int FLAG_SEEN_EDGE          = 3;   // hclk edge after rst_ni falls by which the flag is seen
  localparam int FLAG_RELEASE_EDGE       = 3;   // transfers sampled up to this hclk edge after rst_ni rises get ERROR
  localparam int WATERMARK_INPUT_DELAY   = 2;   // seq_ input register plus seq_ output register
  localparam int CONSUMED_BOUND_DELAY    = 3;   // and the register of the comparison with the own count
  localparam int WRITE_SETTLE            = 24;  // cycles after a lane write before its word is read back
  localparam int HISTORY                 = 16;
  localparam int SUSTAINED_CYCLES        = 6000;  // sustained workload phase, shortened to fit the runs in 40 s
  localparam int AHB_CORE_WAITS_MIN      = 4;
  localparam int AHB_CORE_WAITS_MAX      = 7;
  localparam int AHB_CORE_WAITS_SIMULATED = 5;  // without metastability, away from a reset
  localparam int AHB_RESET_QUIET_EDGES   = 40;  // hclk edges after either reset before that applies
  localparam int AHB_ERROR_LOW_CYCLES    = 1;   // the first ERROR cycle
  localparam int AHB_FLAG_LOW_CYCLES     = 2;   // with the OKAY wait state in which the core-reset flag is seen

  // AHB REGISTER MAP
  localparam bit [31:0] REG_ID       = 32'h00;
  localparam bit [31:0] REG_CTRL     = 32'h04;
  localparam bit [31:0] REG_STATUS   = 32'h08;
  localparam bit [31:0] REG_ERROR    = 32'h0C;
  localparam bit [31:0] REG_CYCLES   = 32'h10;
  localparam bit [31:0] REG_BUSY     = 32'h14;
  localparam bit [31:0] REG_STALLS   = 32'h18;
  localparam bit [31:0] REG_SLIDES   = 32'h1C;
  localparam bit [31:0] REG_GATHERS  = 32'h20;
  localparam bit [31:0] REG_COMPRESS = 32'h24;
  localparam bit [31:0] REG_REVERSE  = 32'h28;
  localparam bit [31:0] REG_REFUSED  = 32'h2C;
  localparam bit [31:0] ID_VALUE     = 32'h5650_0818;   // 8 tiles, NUM_SLOTS 24

  localparam int RESP_OKAY      = 0;
  localparam int RESP_ERROR     = 1;
  localparam int RESP_ABANDONED = 2;

  // read channels and write channels of a tile
  localparam int CH_RD0 = 0;
  localparam int CH_RD1 = 1;
  localparam int CH_ST  = 2;
  localparam int CH_WR  = 0;
  localparam int CH_LD  = 1;

  localparam int MODE_MODEL = 0;  // compare with the model when the word is settled
  localparam int MODE_VALUE = 1;  // compare with the value given
  localparam int MODE_NONE  = 2;  // keep the data only

  // CLOCKS AND RESETS
  logic clk_i = 1'b0;
  logic hclk_i = 1'b0;
  logic rst_ni = 1'b0;
  logic hresetn_i = 1'b0;
  real  period_ns = 0.943;
  real  clk_high_ns;
  real  clk_low_ns;

  // DUT PORTS
  logic         scan_en_i = 1'b0;
  logic         test_mode_i = 1'b0;

  logic [7:0]   rd_req_valid [3];
  logic [79:0]  rd_req_addr [3];
  logic [7:0]   rd_rsp_ready [3];
  wire  [7:0]   rd_req_ready [3];
  wire  [7:0]   rd_rsp_valid [3];
  wire  [511:0] rd_rsp_data [3];
  logic [7:0]   wr_valid [2];
  logic [79:0]  wr_addr [2];
  logic [511:0] wr_data [2];
  wire  [7:0]   wr_ready [2];

  wire  [7:0]   ex_rd0_req_ready_o;
  wire  [7:0]   ex_rd0_rsp_valid_o;
  wire  [511:0] ex_rd0_rsp_data_o;
  wire  [7:0]   ex_rd1_req_ready_o;
  wire  [7:0]   ex_rd1_rsp_valid_o;
  wire  [511:0] ex_rd1_rsp_data_o;
  wire  [7:0]   ex_wr_ready_o;
  wire  [7:0]   lsu_ld_ready_o;
  wire  [7:0]   lsu_st_req_ready_o;
  wire  [7:0]   lsu_st_rsp_valid_o;
  wire  [511:0] lsu_st_rsp_data_o;

  logic         seq_issue_valid_i = 1'b0;
  wire          seq_issue_ready_o;
  logic [1:0]   seq_issue_id_i = '0;
  logic [3:0]   seq_issue_op_i = '0;
  logic [4:0]   seq_issue_vd_i = '0;
  logic [4:0]   seq_issue_vs2_i = '0;
  logic [4:0]   seq_issue_vs1_i = '0;
  logic         seq_issue_vm_i = 1'b1;
  logic [1:0]   seq_issue_lmul_i = '0;
  logic [11:0]  seq_issue_vl_i = '0;
  logic [63:0]  seq_issue_scalar_i = '0;
  logic [8:0]   watermark_vs2 [4];
  logic [8:0]   watermark_vs1 [4];
  logic [8:0]   watermark_consumed [4];
  wire  [35:0]  seq_vs2_written_i;
  wire  [35:0]  seq_vs1_written_i;
  wire  [35:0]  seq_vd_consumed_i;
  wire  [35:0]  seq_vd_written_o;
  wire  [3:0]   seq_done_o;
  wire  [3:0]   seq_error_o;

  logic         ahb_hsel_i = 1'b0;
  logic [31:0]  ahb_haddr_i = '0;
  logic [1:0]   ahb_htrans_i = 2'b00;
  logic         ahb_hwrite_i = 1'b0;
  logic [2:0]   ahb_hsize_i = 3'd2;
  logic [2:0]   ahb_hburst_i = 3'd0;
  logic [3:0]   ahb_hprot_i = 4'b0011;
  logic [31:0]  ahb_hwdata_i = '0;
  wire          ahb_hready_i;
  wire          ahb_hreadyout_o;
  wire          ahb_hresp_o;
  wire  [31:0]  ahb_hrdata_o;

  assign seq_vs2_written_i = {watermark_vs2[3], watermark_vs2[2], watermark_vs2[1], watermark_vs2[0]};
  assign seq_vs1_written_i = {watermark_vs1[3], watermark_vs1[2], watermark_vs1[1], watermark_vs1[0]};
  assign seq_vd_consumed_i = {watermark_consumed[3], watermark_consumed[2], watermark_consumed[1], watermark_consumed[0]};

  assign rd_req_ready[CH_RD0] = ex_rd0_req_ready_o;
  assign rd_req_ready[CH_RD1] = ex_rd1_req_ready_o;
  assign rd_req_ready[CH_ST]  = lsu_st_req_ready_o;
  assign rd_rsp_valid[CH_RD0] = ex_rd0_rsp_valid_o;
  assign rd_rsp_valid[CH_RD1] = ex_rd1_rsp_valid_o;
  assign rd_rsp_valid[CH_ST]  = lsu_st_rsp_valid_o;
  assign rd_rsp_data[CH_RD0]  = ex_rd0_rsp_data_o;
  assign rd_rsp_data[CH_RD1]  = ex_rd1_rsp_data_o;
  assign rd_rsp_data[CH_ST]   = lsu_st_rsp_data_o;
  assign wr_ready[CH_WR]      = ex_wr_ready_o;
  assign wr_ready[CH_LD]      = lsu_ld_ready_o;

  vperm dut (
    .clk_i               (clk_i),
    .rst_ni              (rst_ni),
    .hclk_i              (hclk_i),
    .hresetn_i           (hresetn_i),
    .scan_en_i           (scan_en_i),
    .test_mode_i         (test_mode_i),
    .scan_in_i           ('0),
    .scan_out_o          (),
    .ex_rd0_req_valid_i  (rd_req_valid[CH_RD0]),
    .ex_rd0_req_ready_o  (ex_rd0_req_ready_o),
    .ex_rd0_req_addr_i   (rd_req_addr[CH_RD0]),
    .ex_rd0_rsp_valid_o  (ex_rd0_rsp_valid_o),
    .ex_rd0_rsp_ready_i  (rd_rsp_ready[CH_RD0]),
    .ex_rd0_rsp_data_o   (ex_rd0_rsp_data_o),
    .ex_rd1_req_valid_i  (rd_req_valid[CH_RD1]),
    .ex_rd1_req_ready_o  (ex_rd1_req_ready_o),
    .ex_rd1_req_addr_i   (rd_req_addr[CH_RD1]),
    .ex_rd1_rsp_valid_o  (ex_rd1_rsp_valid_o),
    .ex_rd1_rsp_ready_i  (rd_rsp_ready[CH_RD1]),
    .ex_rd1_rsp_data_o   (ex_rd1_rsp_data_o),
    .ex_wr_valid_i       (wr_valid[CH_WR]),
    .ex_wr_ready_o       (ex_wr_ready_o),
    .ex_wr_addr_i        (wr_addr[CH_WR]),
    .ex_wr_data_i        (wr_data[CH_WR]),
    .lsu_ld_valid_i      (wr_valid[CH_LD]),
    .lsu_ld_ready_o      (lsu_ld_ready_o),
    .lsu_ld_addr_i       (wr_addr[CH_LD]),
    .lsu_ld_data_i       (wr_data[CH_LD]),
    .lsu_st_req_valid_i  (rd_req_valid[CH_ST]),
    .lsu_st_req_ready_o  (lsu_st_req_ready_o),
    .lsu_st_req_addr_i   (rd_req_addr[CH_ST]),
    .lsu_st_rsp_valid_o  (lsu_st_rsp_valid_o),
    .lsu_st_rsp_ready_i  (rd_rsp_ready[CH_ST]),
    .lsu_st_rsp_data_o   (lsu_st_rsp_data_o),
    .seq_issue_valid_i   (seq_issue_valid_i),
    .seq_issue_ready_o   (seq_issue_ready_o),
    .seq_issue_id_i      (seq_issue_id_i),
    .seq_issue_op_i      (seq_issue_op_i),
    .seq_issue_vd_i      (seq_issue_vd_i),
    .seq_issue_vs2_i     (seq_issue_vs2_i),
    .seq_issue_vs1_i     (seq_issue_vs1_i),
    .seq_issue_vm_i      (seq_issue_vm_i),
    .seq_issue_lmul_i    (seq_issue_lmul_i),
    .seq_issue_vl_i      (seq_issue_vl_i),
    .seq_issue_scalar_i  (seq_issue_scalar_i),
    .seq_vs2_written_i   (seq_vs2_written_i),
    .seq_vs1_written_i   (seq_vs1_written_i),
    .seq_vd_consumed_i   (seq_vd_consumed_i),
    .seq_vd_written_o    (seq_vd_written_o),
    .seq_done_o          (seq_done_o),
    .seq_error_o         (seq_error_o),
    .ahb_hsel_i          (ahb_hsel_i),
    .ahb_haddr_i         (ahb_haddr_i),
    .ahb_htrans_i        (ahb_htrans_i),
    .ahb_hwrite_i        (ahb_hwrite_i),
    .ahb_hsize_i         (ahb_hsize_i),
    .ahb_hburst_i        (ahb_hburst_i),
    .ahb_hprot_i         (ahb_hprot_i),
    .ahb_hwdata_i        (ahb_hwdata_i),
    .ahb_hready_i        (ahb_hready_i),
    .ahb_hreadyout_o     (ahb_hreadyout_o),
    .ahb_hresp_o         (ahb_hresp_o),
    .ahb_hrdata_o        (ahb_hrdata_o)
  );

  // BARE TILE
  // A tile of its own is driven at its ports with slot loads and ring segments that the top never sends.
  // Its clock runs only while a test drives it, so that the other runs do not pay for a ninth tile.
  logic         bare_clock_on = 1'b0;
  wire          bare_clock = clk_i & bare_clock_on;
  logic         bare_rst_n = 1'b0;
  logic         bare_read_valid = 1'b0;
  logic [9:0]   bare_read_addr = '0;
  wire          bare_read_ready;
  wire          bare_response_valid;
  wire  [63:0]  bare_response_data;
  logic         bare_write_valid = 1'b0;
  logic [9:0]   bare_write_addr = '0;
  logic [63:0]  bare_write_data = '0;
  wire          bare_write_ready;
  logic         bare_ring_valid = 1'b0;
  logic         bare_ring_last = 1'b0;
  logic [7:0]   bare_ring_segment = '0;
  logic [511:0] bare_ring_data = '0;
  logic         bare_cmd_valid = 1'b0;
  logic         bare_cmd_op = 1'b0;
  logic [4:0]   bare_cmd_dst_reg = '0;
  logic [4:0]   bare_cmd_row = '0;
  logic [4:0]   bare_cmd_slot = '0;
  logic [11:0]  bare_cmd_index = '0;
  logic         bare_cmd_last = 1'b0;
  wire          bare_cmd_pop;
  wire          bare_gload_done;
  wire          bare_round_done;
  wire          bare_source_valid;
  wire  [63:0]  bare_source_data;

  vperm_tile bare_tile (
    .clk_i              (bare_clock),
    .rst_ni             (bare_rst_n),
    .tile_id_i          (3'd0),
    .scan_en_i          (1'b0),
    .test_mode_i        (1'b0),
    .scan_in_i          (7'd0),
    .scan_out_o         (),
    .ex_rd0_req_valid_i (bare_read_valid),
    .ex_rd0_req_ready_o (bare_read_ready),
    .ex_rd0_req_addr_i  (bare_read_addr),
    .ex_rd0_rsp_valid_o (bare_response_valid),
    .ex_rd0_rsp_ready_i (1'b1),
    .ex_rd0_rsp_data_o  (bare_response_data),
    .ex_rd1_req_valid_i (1'b0),
    .ex_rd1_req_ready_o (),
    .ex_rd1_req_addr_i  (10'd0),
    .ex_rd1_rsp_valid_o (),
    .ex_rd1_rsp_ready_i (1'b1),
    .ex_rd1_rsp_data_o  (),
    .ex_wr_valid_i      (bare_write_valid),
    .ex_wr_ready_o      (bare_write_ready),
    .ex_wr_addr_i       (bare_write_addr),
    .ex_wr_data_i       (bare_write_data),
    .lsu_ld_valid_i     (1'b0),
    .lsu_ld_ready_o     (),
    .lsu_ld_addr_i      (10'd0),
    .lsu_ld_data_i      (64'd0),
    .lsu_st_req_valid_i (1'b0),
    .lsu_st_req_ready_o (),
    .lsu_st_req_addr_i  (10'd0),
    .lsu_st_rsp_valid_o (),
    .lsu_st_rsp_ready_i (1'b1),
    .lsu_st_rsp_data_o  (),
    .ring_in_valid_i    (bare_ring_valid),
    .ring_in_last_i     (bare_ring_last),
    .ring_in_seg_i      (bare_ring_segment),
    .ring_in_data_i     (bare_ring_data),
    .ring_out_valid_o   (),
    .ring_out_last_o    (),
    .ring_out_seg_o     (),
    .ring_out_data_o    (),
    .xbar_src_valid_o   (bare_source_valid),
    .xbar_src_ready_i   (1'b1),
    .xbar_src_data_o    (bare_source_data),
    .xbar_dst_valid_i   (1'b0),
    .xbar_dst_ready_o   (),
    .xbar_dst_we_i      (1'b0),
    .xbar_dst_addr_i    (10'd0),
    .xbar_dst_data_i    (64'd0),
    .cmd_valid_i        (bare_cmd_valid),
    .cmd_op_i           (bare_cmd_op),
    .cmd_src_reg_i      (5'd0),
    .cmd_dst_reg_i      (bare_cmd_dst_reg),
    .cmd_row_i          (bare_cmd_row),
    .cmd_zero_i         (1'b1),
    .cmd_slot_i         (bare_cmd_slot),
    .cmd_lane_en_i      (8'h01),
    .cmd_use_index_i    (1'b1),
    .cmd_index_i        (bare_cmd_index),
    .cmd_lmul_i         (2'd0),
    .cmd_last_i         (bare_cmd_last),
    .sts_cmd_pop_o      (bare_cmd_pop),
    .sts_xbar_done_o    (),
    .sts_gload_done_o   (bare_gload_done),
    .sts_round_done_o   (bare_round_done),
    .sts_bank_stall_o   ()
  );

  // BENCH STATE
  int         num_slots = 16;           // index slots per tile, read from the ID register
  int         tiles = NUM_TILES;        // loop bounds kept as variables so that loops stay loops
  int         rows = NUM_ROWS;
  int         read_channels = 3;
  int         write_channels = 2;
  int         ids = 4;
  vperm_model model;
  string      test_name = "smoke";
  int         seed = 1;
  longint unsigned cycle = 0;
  longint unsigned hcycle = 0;
  int         errors = 0;
  bit [63:0]  random_state;
  bit         finished = 1'b0;

  int         port_failures [string];
  int         fail_lines = 40;

  function automatic void fail(string port, string message);
    errors++;
    if (port_failures.exists(port))
      port_failures[port]++;
    else
      port_failures[port] = 1;
    if (errors <= fail_lines)
      $display("FAIL test=%s cycle=%0d port=%s %s", test_name, cycle, port, message);
  endfunction

  function automatic string direction(bit write);
    string name;
    name = write ? "write" : "read";
    return name;
  endfunction

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit [9:0] word_address(int register, int row);
    return {5'(register), 5'(row)};
  endfunction

  function automatic string channel_name(bit is_write, int channel);
    if (is_write)
      return channel == CH_WR ? "ex_wr" : "lsu_ld";
    case (channel)
      CH_RD0:  return "ex_rd0";
      CH_RD1:  return "ex_rd1";
      default: return "lsu_st";
    endcase
  endfunction

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk_i = 1'b1;
      #(clk_high_ns) clk_i = 1'b0;
    end
  end

  // The fabric clock starts at an odd offset so that its edges drift against clk_i.
  initial begin
    #0.313;
    forever #1.0 hclk_i = ~hclk_i;
  end

  always @(posedge clk_i)
    cycle <= cycle + 1;

  always @(posedge hclk_i)
    hcycle <= hcycle + 1;

  // CORE RESET TRACKING
  int  core_reset_edges = 0;
  bit  core_in_reset;
  bit  core_reset_seen = 1'b0;
  bit  core_released_once = 1'b0;
  longint unsigned core_release_cycle = 0;

  // The reset applied from time 0 has no falling edge, and the outputs are judged only after it has acted.
  assign core_in_reset = !rst_ni && core_reset_edges >= CORE_RESET_ASSERT_EDGES && core_released_once;

  always @(posedge clk_i) begin
    if (!rst_ni) begin
      core_reset_edges <= core_reset_edges + 1;
      core_reset_seen <= 1'b1;
    end else begin
      if (core_reset_edges != 0) begin
        core_release_cycle <= cycle;
        core_released_once <= 1'b1;
      end
      core_reset_edges <= 0;
    end
  end

  // RESET DRIVE TIMING
  // rst_ni must never change in the time step of a clk_i rising edge. There the simulator's event
  // order alone decides whether that edge samples the new level, in the synchronizer and in the edge
  // count above alike, so they can disagree by one edge. A change that would land on a rising edge
  // is made 1 ps later, so that the edge is the one before it.
  function automatic bit at_clock_rise();
    real    now;
    longint now_ps;
    longint low_ps;
    longint period_ps;

    // One simulator (Verilator) takes $realtime inside an expression as whole nanoseconds, so the
    // time is copied first.
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    low_ps = longint'(clk_low_ns * 1000.0);
    period_ps = low_ps + longint'(clk_high_ns * 1000.0);
    return now_ps >= low_ps && (now_ps - low_ps) % period_ps == 0;
  endfunction

  task automatic leave_clock_rise();
    if (at_clock_rise())
      #0.001;
  endtask

  always @(rst_ni)
    if (at_clock_rise())
      fail("bench", "rst_ni changed in the time step of a clk_i rising edge");

  // INSTRUCTIONS IN FLIGHT
  class flight_c;
    instr_t          in;
    int              id;
    bit [3:0]        cause;
    int              number;
    longint unsigned issued;
    longint unsigned done_at;
    bit              readback;
    bit              quiet;          // alone, uncontended, every watermark final
    int              total;
    int              needed [];
    bit              modified [];
    int              last_written;
    longint unsigned available [];   // edge at which each pass could first be written
    longint unsigned step_at [];     // edge at which the count first covered each pass
    int              pass_latency_max;
    longint unsigned vs2_cover;      // edge that first sampled a vs2 count covering the group
    longint unsigned consumed_cover; // the same for the vd consumed count
    bit              above_consumed; // reported once
  endclass

  flight_c inflight [4];

  // LANE AND LOAD/STORE PORTS
  localparam int READ_QUEUES   = 24;     // tile * 3 + channel
  localparam int WRITE_QUEUES  = 16;     // tile * 2 + channel
  localparam int QUEUE_DEPTH   = 2048;
  localparam int PENDING_DEPTH = 64;
  localparam int RESULT_DEPTH  = 64;

  // Requests wait in circular arrays with head and tail counts. Queues of structs in unpacked
  // arrays lost entries in one of the two simulators the bench runs on, and not in the other.
  bit [9:0]        read_addr_q [READ_QUEUES][QUEUE_DEPTH];
  int              read_mode_q [READ_QUEUES][QUEUE_DEPTH];
  bit [63:0]       read_expected_q [READ_QUEUES][QUEUE_DEPTH];
  int              read_tag_q [READ_QUEUES][QUEUE_DEPTH];
  bit              read_probe_q [READ_QUEUES][QUEUE_DEPTH];
  int              read_head [READ_QUEUES] = '{default: 0};
  int              read_tail [READ_QUEUES] = '{default: 0};

  // accepted reads waiting for their response
  bit [9:0]        pending_addr [READ_QUEUES][PENDING_DEPTH];
  int              pending_mode [READ_QUEUES][PENDING_DEPTH];
  bit [63:0]       pending_expected [READ_QUEUES][PENDING_DEPTH];
  int              pending_tag [READ_QUEUES][PENDING_DEPTH];
  bit              pending_probe [READ_QUEUES][PENDING_DEPTH];
  bit              pending_check [READ_QUEUES][PENDING_DEPTH];
  longint unsigned pending_accepted [READ_QUEUES][PENDING_DEPTH];
  longint unsigned pending_first_valid [READ_QUEUES][PENDING_DEPTH];
  int              pending_serial [READ_QUEUES][PENDING_DEPTH];
  bit              pending_either [READ_QUEUES][PENDING_DEPTH];
  bit [63:0]       pending_other [READ_QUEUES][PENDING_DEPTH];
  int              pending_head [READ_QUEUES] = '{default: 0};
  int              pending_tail [READ_QUEUES] = '{default: 0};

  bit [9:0]        write_addr_q [WRITE_QUEUES][QUEUE_DEPTH];
  bit [63:0]       write_data_q [WRITE_QUEUES][QUEUE_DEPTH];
  bit              write_update_q [WRITE_QUEUES][QUEUE_DEPTH];
  int              write_head [WRITE_QUEUES] = '{default: 0};
  int              write_tail [WRITE_QUEUES] = '{default: 0};

  longint unsigned last_write [8][1024] = '{default: '{default: 0}};
  int     write_queued [8][1024] = '{default: '{default: 0}};

  // HANDSHAKE ORDER
  // Each word as the lane and load/store ports must see it: every write in the order of its
  // handshake. Only an ex_wr and an lsu_ld write in one cycle leave the order open, until a read
  // shows which of the two the word holds.
  bit [63:0] port_word [8][1024];
  bit        port_known [8][1024] = '{default: '{default: 0}};
  bit        port_either [8][1024] = '{default: '{default: 0}};   // the word may also hold port_other
  bit [63:0] port_other [8][1024];
  int        port_serial [8][1024] = '{default: '{default: 0}};   // write handshakes on each word
  bit [63:0] read_result [int];
  longint unsigned read_accepted [int];
  longint unsigned read_valid_at [int];   // first cycle of the response valid
  int     read_element [int];
  int     read_tag_next = 0;
  int     probe_latency_max = 0;
  int     probe_latency_min = 1000;
  int     probes_seen = 0;
  int     store_latency_max = 0;
  int     store_latency_min = 1000;
  int     stores_seen = 0;
  int     reads_checked = 0;
  int     reads_unchecked = 0;
  int     response_backpressure = 0;   // percent of cycles with response ready low
  bit     response_held [3] = '{default: 0};   // per channel: response ready low in every tile
  bit     prev_rsp_stall [8][3] = '{default: '{default: 0}};
  bit [63:0] prev_rsp_data [8][3];
  longint unsigned accesses [8][5] = '{default: '{default: 0}};   // accepted per tile: rd0, rd1, st, wr, ld

  // stream generator of the lane ports (multiply-add rows)
  bit        stream_on = 1'b0;
  int        stream_vs1;
  int        stream_vs2;
  int        stream_vd;
  int        stream_rows;
  int        stream_row;
  bit [3:0]  stream_duty = 4'b1111;  // bit k: active in cycle k of every four
  bit        lsu_on = 1'b0;
  int        lsu_load_reg;
  int        lsu_store_reg;
  int        lsu_row = 0;
  bit [63:0] stream_addend = 64'h1;

  function automatic int reads_waiting(int queue);
    return read_tail[queue] - read_head[queue];
  endfunction

  function automatic int reads_outstanding(int queue);
    return pending_tail[queue] - pending_head[queue];
  endfunction

  function automatic int writes_waiting(int queue);
    return write_tail[queue] - write_head[queue];
  endfunction

  // Destination groups of instructions in flight hold no defined value until they complete.
  function automatic bit being_written(int tile, bit [9:0] addr);
    /*verilator unroll_disable*/
    foreach (inflight[id])
      if (inflight[id] != null && inflight[id].cause == 0
          && addr[9:5] >= inflight[id].in.vd && addr[9:5] < inflight[id].in.vd + group_regs(inflight[id].in))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void learn_word(int tile, bit [9:0] addr, bit [63:0] data);
    port_word[tile][addr] = data;
    port_known[tile][addr] = 1'b1;
    port_either[tile][addr] = 1'b0;
    if (write_queued[tile][addr] == 0)
      model.write_word(tile, addr, data);
  endfunction

  function automatic void forget_port_word(int tile, bit [9:0] addr);
    model.forget_word(tile, addr);
    port_known[tile][addr] = 1'b0;
    port_either[tile][addr] = 1'b0;
  endfunction

  function automatic void forget_port_group(int base, int regs);
    model.forget_group(base, regs);
    /*verilator unroll_disable*/
    for (int r = base; r < base + regs && r < NUM_REGS; r++)
      for (int w = 0; w < rows; w++)
        for (int t = 0; t < tiles; t++) begin
          port_known[t][word_address(r, w)] = 1'b0;
          port_either[t][word_address(r, w)] = 1'b0;
        end
  endfunction

  // At completion the destination group takes the model's value, which holds the instruction's result.
  function automatic void take_group(int base, int regs);
    bit [9:0] addr;
    /*verilator unroll_disable*/
    for (int r = base; r < base + regs && r < NUM_REGS; r++)
      for (int w = 0; w < rows; w++)
        for (int t = 0; t < tiles; t++) begin
          addr = word_address(r, w);
          if (write_queued[t][addr] == 0 && !port_either[t][addr]) begin
            port_word[t][addr] = model.read_word(t, addr);
            port_known[t][addr] = model.word_known(t, addr);
          end else
            port_known[t][addr] = 1'b0;
          port_either[t][addr] = 1'b0;
        end
  endfunction

  function automatic void push_read(int tile, int channel, bit [9:0] addr, int mode, bit [63:0] expected, int tag);
    int queue;
    int slot;
    queue = tile * 3 + channel;
    if (reads_waiting(queue) >= QUEUE_DEPTH) begin
      fail("bench", $sformatf("read queue of tile %0d %s full", tile, channel_name(0, channel)));
      return;
    end
    slot = read_tail[queue] % QUEUE_DEPTH;
    read_addr_q[queue][slot] = addr;
    read_mode_q[queue][slot] = mode;
    read_expected_q[queue][slot] = expected;
    read_tag_q[queue][slot] = tag;
    read_probe_q[queue][slot] = 1'b0;
    read_tail[queue]++;
  endfunction

  function automatic void push_probe(int tile, int channel, bit [9:0] addr);
    int queue;
    queue = tile * 3 + channel;
    push_read(tile, channel, addr, MODE_MODEL, 0, -1);
    read_probe_q[queue][(read_tail[queue] - 1) % QUEUE_DEPTH] = 1'b1;
  endfunction

  function automatic void push_write(int tile, int channel, bit [9:0] addr, bit [63:0] data, bit update_model);
    int queue;
    int slot;
    queue = tile * 2 + channel;
    if (writes_waiting(queue) >= QUEUE_DEPTH) begin
      fail("bench", $sformatf("write queue of tile %0d %s full", tile, channel_name(1, channel)));
      return;
    end
    slot = write_tail[queue] % QUEUE_DEPTH;
    write_addr_q[queue][slot] = addr;
    write_data_q[queue][slot] = data;
    write_update_q[queue][slot] = update_model;
    write_tail[queue]++;
    write_queued[tile][addr]++;
    if (update_model)
      model.write_word(tile, addr, data);
  endfunction

  // stream results, written 16 cycles after their operands are read
  longint unsigned result_due [RESULT_DEPTH];
  bit [9:0]        result_addr [RESULT_DEPTH];
  bit [63:0]       result_data [RESULT_DEPTH][8];
  int              result_head = 0;
  int              result_tail = 0;
  int              stream_write_delay = 16;
  int              lsu_regs = 2;
  int              lsu_store_row = 0;

  function automatic void generate_stream();
    int register;
    int row;
    int slot;
    if (stream_on && stream_duty[cycle % 4] && stream_row < stream_rows) begin
      register = stream_row / NUM_ROWS;
      row = stream_row % NUM_ROWS;
      slot = result_tail % RESULT_DEPTH;
      result_due[slot] = cycle + stream_write_delay;
      result_addr[slot] = word_address(stream_vd + register, row);
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++) begin
        push_read(t, CH_RD0, word_address(stream_vs1 + register, row), MODE_MODEL, 0, -1);
        push_read(t, CH_RD1, word_address(stream_vs2 + register, row), MODE_MODEL, 0, -1);
        result_data[slot][t] = model.read_word(t, word_address(stream_vs1 + register, row))
                               * model.read_word(t, word_address(stream_vs2 + register, row)) + stream_addend;
      end
      result_tail++;
      stream_row++;
    end
    while (result_tail != result_head && result_due[result_head % RESULT_DEPTH] <= cycle) begin
      slot = result_head % RESULT_DEPTH;
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++)
        push_write(t, CH_WR, result_addr[slot], result_data[slot][t], 1'b1);
      result_head++;
    end
    if (lsu_on && cycle % 8 == 1) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++)
        push_write(t, CH_LD, word_address(lsu_load_reg + lsu_row / NUM_ROWS, lsu_row % NUM_ROWS), random64(), 1'b1);
      lsu_row = (lsu_row + 1) % (lsu_regs * NUM_ROWS);
    end
    if (lsu_on && cycle % 8 == 5) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++)
        push_read(t, CH_ST, word_address(lsu_store_reg + lsu_store_row / NUM_ROWS, lsu_store_row % NUM_ROWS),
                  MODE_MODEL, 0, -1);
      lsu_store_row = (lsu_store_row + 1) % (lsu_regs * NUM_ROWS);
    end
  endfunction

  // Each cycle's next values are collected first and assigned once, so that no two
  // nonblocking writes of one vector meet in a cycle.
  always @(posedge clk_i) begin
    bit handshake;
    bit [63:0] data;
    int queue;
    int slot;
    int source;
    int mode;
    bit [9:0] addr;
    int latency;
    bit        write_now [2];
    bit [9:0]  write_now_addr [2];
    bit [63:0] write_now_data [2];
    logic [7:0]   next_read_valid [3];
    logic [79:0]  next_read_addr [3];
    logic [7:0]   next_rsp_ready [3];
    logic [7:0]   next_write_valid [2];
    logic [79:0]  next_write_addr [2];
    logic [511:0] next_write_data [2];

    generate_stream();
    next_read_valid = rd_req_valid;
    next_read_addr = rd_req_addr;
    next_rsp_ready = rd_rsp_ready;
    next_write_valid = wr_valid;
    next_write_addr = wr_addr;
    next_write_data = wr_data;

    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      // writes of this cycle, which a store read in the same cycle returns
      /*verilator unroll_disable*/
      for (int c = 0; c < write_channels; c++) begin
        queue = t * 2 + c;
        write_now[c] = wr_valid[c][t] && wr_ready[c][t] && writes_waiting(queue) != 0;
        write_now_addr[c] = write_addr_q[queue][write_head[queue] % QUEUE_DEPTH];
        write_now_data[c] = write_data_q[queue][write_head[queue] % QUEUE_DEPTH];
      end

      // read channels
      /*verilator unroll_disable*/
      for (int c = 0; c < read_channels; c++) begin
        queue = t * 3 + c;
        handshake = rd_req_valid[c][t] && rd_req_ready[c][t];
        if (handshake) begin
          if (core_in_reset)
            fail(channel_name(0, c), $sformatf("tile %0d request accepted while the core is in reset", t));
          if (reads_waiting(queue) == 0)
            fail("bench", $sformatf("tile %0d %s handshake with no request queued", t, channel_name(0, c)));
          else if (reads_outstanding(queue) >= PENDING_DEPTH)
            fail(channel_name(0, c), $sformatf("tile %0d more than %0d reads outstanding", t, PENDING_DEPTH));
          else begin
            source = read_head[queue] % QUEUE_DEPTH;
            read_head[queue]++;
            addr = read_addr_q[queue][source];
            mode = read_mode_q[queue][source];
            accesses[t][c]++;
            if (addr !== rd_req_addr[c][t * 10 +: 10])
              fail("bench", $sformatf("tile %0d %s presented 0x%03h for a request of 0x%03h", t, channel_name(0, c),
                   rd_req_addr[c][t * 10 +: 10], addr));
            if (mode == MODE_MODEL && !port_known[t][addr] && write_queued[t][addr] == 0
                && !being_written(t, addr))
              mode = MODE_NONE;
            slot = pending_tail[queue] % PENDING_DEPTH;
            pending_tail[queue]++;
            pending_addr[queue][slot] = addr;
            pending_mode[queue][slot] = mode;
            pending_tag[queue][slot] = read_tag_q[queue][source];
            pending_probe[queue][slot] = read_probe_q[queue][source];
            pending_accepted[queue][slot] = cycle;
            pending_first_valid[queue][slot] = 0;
            pending_serial[queue][slot] = port_serial[t][addr];
            pending_either[queue][slot] = 1'b0;
            if (mode == MODE_MODEL) begin
              // A lane read returns the word before the writes of its own cycle, a store read after them.
              pending_check[queue][slot] = port_known[t][addr] && !being_written(t, addr);
              pending_expected[queue][slot] = port_word[t][addr];
              pending_either[queue][slot] = port_either[t][addr];
              pending_other[queue][slot] = port_other[t][addr];
              if (c == CH_ST && (write_now[CH_WR] && write_now_addr[CH_WR] == addr
                                 || write_now[CH_LD] && write_now_addr[CH_LD] == addr)) begin
                pending_check[queue][slot] = !being_written(t, addr);
                pending_either[queue][slot] = 1'b0;
                pending_serial[queue][slot] = port_serial[t][addr] + int'(write_now[CH_WR] && write_now_addr[CH_WR] == addr)
                                              + int'(write_now[CH_LD] && write_now_addr[CH_LD] == addr);
                if (write_now[CH_LD] && write_now_addr[CH_LD] == addr) begin
                  pending_expected[queue][slot] = write_now_data[CH_LD];
                  pending_either[queue][slot] = write_now[CH_WR] && write_now_addr[CH_WR] == addr;
                  pending_other[queue][slot] = write_now_data[CH_WR];
                end else
                  pending_expected[queue][slot] = write_now_data[CH_WR];
              end
              if (!pending_check[queue][slot])
                reads_unchecked++;
            end else begin
              pending_check[queue][slot] = mode == MODE_VALUE;
              pending_expected[queue][slot] = read_expected_q[queue][source];
            end
          end
        end

        // response channel
        if (rd_rsp_valid[c][t] && !core_in_reset && rst_ni) begin
          if (reads_outstanding(queue) == 0)
            fail(channel_name(0, c), $sformatf("tile %0d response valid with no request outstanding", t));
          else if (pending_first_valid[queue][pending_head[queue] % PENDING_DEPTH] == 0)
            pending_first_valid[queue][pending_head[queue] % PENDING_DEPTH] = cycle;
        end
        if (rd_rsp_valid[c][t] && rd_rsp_ready[c][t] && reads_outstanding(queue) != 0 && !core_in_reset && rst_ni) begin
          slot = pending_head[queue] % PENDING_DEPTH;
          pending_head[queue]++;
          data = rd_rsp_data[c][t * 64 +: 64];
          addr = pending_addr[queue][slot];
          latency = int'(pending_first_valid[queue][slot] - pending_accepted[queue][slot]);
          if (pending_probe[queue][slot] && c == CH_ST) begin
            stores_seen++;
            if (latency > store_latency_max)
              store_latency_max = latency;
            if (latency < store_latency_min)
              store_latency_min = latency;
          end else if (pending_probe[queue][slot]) begin
            probes_seen++;
            if (latency > probe_latency_max)
              probe_latency_max = latency;
            if (latency < probe_latency_min)
              probe_latency_min = latency;
          end
          if (pending_check[queue][slot]) begin
            reads_checked++;
            if (data === pending_expected[queue][slot] || pending_either[queue][slot] && data === pending_other[queue][slot]) begin
              // the first read after two writes in one cycle settles which one the word holds
              if (port_either[t][addr] && port_serial[t][addr] == pending_serial[queue][slot])
                learn_word(t, addr, data);
            end else if (pending_either[queue][slot])
              fail(channel_name(0, c), $sformatf("tile %0d v%0d row %0d (read accepted in cycle %0d): expected %h or %h, seen %h",
                   t, addr[9:5], addr[4:0], pending_accepted[queue][slot], pending_expected[queue][slot],
                   pending_other[queue][slot], data));
            else
              fail(channel_name(0, c), $sformatf("tile %0d v%0d row %0d (read accepted in cycle %0d): expected %h, seen %h",
                   t, addr[9:5], addr[4:0], pending_accepted[queue][slot], pending_expected[queue][slot], data));
          end else if (pending_mode[queue][slot] == MODE_NONE && !port_known[t][addr]
                       && write_queued[t][addr] == 0 && !being_written(t, addr))
            learn_word(t, addr, data);
          if (pending_tag[queue][slot] >= 0) begin
            read_result[pending_tag[queue][slot]] = data;
            read_accepted[pending_tag[queue][slot]] = pending_accepted[queue][slot];
            read_valid_at[pending_tag[queue][slot]] = pending_first_valid[queue][slot];
            read_element[pending_tag[queue][slot]] = addr[4:0] * NUM_TILES + t;
          end
        end

        // response protocol: valid and data held until the handshake
        if (rst_ni && core_reset_edges == 0 && prev_rsp_stall[t][c]) begin
          if (!rd_rsp_valid[c][t])
            fail(channel_name(0, c), $sformatf("tile %0d response valid dropped without handshake", t));
          else if (rd_rsp_data[c][t * 64 +: 64] !== prev_rsp_data[t][c])
            fail(channel_name(0, c), $sformatf("tile %0d response data changed while stalled", t));
        end
        prev_rsp_stall[t][c] = rst_ni && rd_rsp_valid[c][t] && !rd_rsp_ready[c][t];
        prev_rsp_data[t][c] = rd_rsp_data[c][t * 64 +: 64];
        if (core_in_reset && rd_rsp_valid[c][t])
          fail(channel_name(0, c), $sformatf("tile %0d response valid while the core is in reset", t));

        // next request
        if (handshake || !rd_req_valid[c][t]) begin
          if (reads_waiting(queue) != 0) begin
            next_read_valid[c][t] = 1'b1;
            next_read_addr[c][t * 10 +: 10] = read_addr_q[queue][read_head[queue] % QUEUE_DEPTH];
          end else
            next_read_valid[c][t] = 1'b0;
        end
        next_rsp_ready[c][t] = !response_held[c]
                               && ((response_backpressure == 0) || random_below(100) >= response_backpressure);
      end

      // write channels
      /*verilator unroll_disable*/
      for (int c = 0; c < write_channels; c++) begin
        queue = t * 2 + c;
        handshake = wr_valid[c][t] && wr_ready[c][t];
        if (handshake) begin
          if (core_in_reset)
            fail(channel_name(1, c), $sformatf("tile %0d write accepted while the core is in reset", t));
          slot = write_head[queue] % QUEUE_DEPTH;
          write_head[queue]++;
          addr = write_addr_q[queue][slot];
          write_queued[t][addr]--;
          last_write[t][addr] = cycle;
          port_serial[t][addr]++;

          // An ex_wr and an lsu_ld write to one word in one cycle may land in either order.
          if (c == CH_LD && write_now[CH_WR] && write_now_addr[CH_WR] == addr) begin
            port_either[t][addr] = 1'b1;
            port_other[t][addr] = write_now_data[CH_WR];
          end else
            port_either[t][addr] = 1'b0;
          port_word[t][addr] = write_data_q[queue][slot];
          port_known[t][addr] = 1'b1;
          if (write_update_q[queue][slot] && rst_ni && write_queued[t][addr] == 0)
            model.write_word(t, addr, write_data_q[queue][slot]);
          accesses[t][3 + c]++;
          if (!rst_ni)
            forget_port_word(t, addr);
        end
        if (handshake || !wr_valid[c][t]) begin
          if (writes_waiting(queue) != 0) begin
            slot = write_head[queue] % QUEUE_DEPTH;
            next_write_valid[c][t] = 1'b1;
            next_write_addr[c][t * 10 +: 10] = write_addr_q[queue][slot];
            next_write_data[c][t * 64 +: 64] = write_data_q[queue][slot];
          end else
            next_write_valid[c][t] = 1'b0;
        end
      end
    end
    rd_req_valid <= next_read_valid;
    rd_req_addr <= next_read_addr;
    rd_rsp_ready <= next_rsp_ready;
    wr_valid <= next_write_valid;
    wr_addr <= next_write_addr;
    wr_data <= next_write_data;
  end

  // A core reset ends every response in flight and leaves words that were being written undefined.
  always @(posedge clk_i) begin
    if (core_in_reset) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < read_channels; c++)
          pending_head[t * 3 + c] = pending_tail[t * 3 + c];
        /*verilator unroll_disable*/
        for (int c = 0; c < write_channels; c++)
          for (int k = write_head[t * 2 + c]; k < write_tail[t * 2 + c]; k++)
            forget_port_word(t, write_addr_q[t * 2 + c][k % QUEUE_DEPTH]);
        /*verilator unroll_disable*/
        for (int a = 0; a < 1024; a++)
          if (last_write[t][a] + WRITE_SETTLE > cycle && last_write[t][a] != 0)
            forget_port_word(t, 10'(a));
      end
    end
  end

  // SEQUENCER

  typedef struct {
    instr_t in;
    int     id;
    bit     readback;
  } issue_t;

  issue_t  issue_queue [$];
  bit      id_busy [4] = '{default: 0};
  int      instr_number = 0;
  flight_c last_retired [4];
  int      done_count = 0;
  int      refused_count = 0;
  int      timed_count = 0;
  logic [8:0] history_vs2 [4][HISTORY];
  logic [8:0] history_vs1 [4][HISTORY];
  logic [8:0] history_consumed [4][HISTORY];

  function automatic void set_watermarks(int id, int vs2, int vs1, int consumed);
    watermark_vs2[id] = 9'(vs2);
    watermark_vs1[id] = 9'(vs1);
    watermark_consumed[id] = 9'(consumed);
  endfunction

  initial
    for (int id = 0; id < ids; id++)
      set_watermarks(id, 256, 256, 256);

  function automatic int mask_rows(instr_t in);
    return in.lmul <= 1 ? 1 : (in.lmul == 2 ? 2 : 4);
  endfunction

  function automatic int crossbar_passes(instr_t in);
    longint unsigned offset;
    longint unsigned first;
    int vl;
    vl = int'(in.vl);
    offset = in.scalar;
    case (in.op)
      OP_SLIDEUP:
        return (offset < vl) ? (vl - 1 - int'(offset)) / 8 + 1 : 0;
      OP_SLIDEDOWN: begin
        first = (offset < vlmax(in)) ? offset : vlmax(in);
        return int'((first + vl - 1) / 8 - first / 8 + 1);
      end
      OP_SLIDE1UP, OP_SLIDE1DOWN:
        return (vl + 7) / 8 + 1;
      default:
        return (vl + 7) / 8;
    endcase
  endfunction

  // Longest issue-to-done time without contention
  function automatic int duration_limit(instr_t in);
    int passes;
    int rounds;
    int handled;
    int total;
    int masks;
    if (refusal(in) != 0)
      return REFUSED_LATENCY;
    passes = crossbar_passes(in);
    if (in.vl == 0 || passes == 0)
      return EMPTY_LATENCY;
    masks = (!in.vm || in.op == OP_COMPRESS) ? mask_rows(in) : 0;
    if (in.op inside {OP_GATHER_VV, OP_GATHER_VX}) begin
      rounds = (passes + num_slots - 1) / num_slots;
      total = GATHER_START + (in.vm ? 0 : 3 * masks + GATHER_MASK_FIXED);
      /*verilator unroll_disable*/
      for (int k = 0; k < rounds; k++) begin
        handled = (passes - k * num_slots < num_slots) ? passes - k * num_slots : num_slots;
        total += (in.op == OP_GATHER_VV ? group_passes(in) : 1) + 2 * handled + GATHER_ROUND_FIXED;
      end
      return total;
    end
    return masks > 0 ? passes + PERMUTE_MASK_FIXED + masks : passes + PERMUTE_FIXED;
  endfunction

  always @(posedge clk_i) begin
    bit handshake;
    issue_t head;
    flight_c flight;
    handshake = seq_issue_valid_i && seq_issue_ready_o;
    if (handshake) begin
      if (core_in_reset)
        fail("seq_issue", "instruction accepted while the core is in reset");
      head = issue_queue.pop_front();
      flight = new();
      flight.in = head.in;
      flight.id = head.id;
      flight.number = instr_number++;
      flight.issued = cycle;
      flight.readback = head.readback;
      flight.total = group_passes(head.in);
      flight.cause = refusal(head.in);
      flight.quiet = 1'b1;
      /*verilator unroll_disable*/
      foreach (inflight[k])
        if (inflight[k] != null)
          flight.quiet = 1'b0;
      if (flight.cause == 0)
        model.pass_requirements(head.in, flight.needed, flight.modified);
      else begin
        flight.needed = new[flight.total];
        flight.modified = new[flight.total];
      end
      flight.available = new[flight.total];
      flight.step_at = new[flight.total + 1];
      flight.last_written = 0;
      flight.pass_latency_max = 0;
      void'(model.execute(head.in));
      if (inflight[head.id] != null)
        fail("seq_issue", $sformatf("id %0d issued while in flight", head.id));
      inflight[head.id] = flight;
    end
    if (handshake || !seq_issue_valid_i) begin
      if (issue_queue.size() != 0) begin
        head = issue_queue[0];
        seq_issue_valid_i <= 1'b1;
        seq_issue_id_i <= 2'(head.id);
        seq_issue_op_i <= head.in.op;
        seq_issue_vd_i <= head.in.vd;
        seq_issue_vs2_i <= head.in.vs2;
        seq_issue_vs1_i <= head.in.vs1;
        seq_issue_vm_i <= head.in.vm;
        seq_issue_lmul_i <= head.in.lmul;
        seq_issue_vl_i <= 12'(head.in.vl);
        seq_issue_scalar_i <= head.in.scalar;
      end else
        seq_issue_valid_i <= 1'b0;
    end
  end

  // seq_ outputs: watermark rules, completion, readback
  function automatic bit later_writer(flight_c flight);
    /*verilator unroll_disable*/
    foreach (inflight[id])
      if (inflight[id] != null && inflight[id] != flight && inflight[id].number > flight.number
          && inflight[id].cause == 0
          && ranges_overlap(inflight[id].in.vd, group_regs(inflight[id].in), flight.in.vd, group_regs(flight.in)))
        return 1'b1;
    return 1'b0;
  endfunction

  // Readback expects the model's value at completion; no later writer may touch the words meanwhile.
  function automatic void queue_group_check(int base, int regs, int mode);
    bit [9:0] address;
    /*verilator unroll_disable*/
    for (int r = base; r < base + regs; r++)
      for (int w = 0; w < rows; w++)
        for (int t = 0; t < tiles; t++) begin
          address = word_address(r, w);
          if (mode == MODE_VALUE && !model.word_known(t, address))
            push_read(t, (w % 2 == 0) ? CH_RD0 : CH_RD1, address, MODE_NONE, 0, -1);
          else
            push_read(t, (w % 2 == 0) ? CH_RD0 : CH_RD1, address, mode, model.read_word(t, address), -1);
        end
  endfunction

  function automatic int modified_passes(flight_c flight);
    int count;
    count = 0;
    /*verilator unroll_disable*/
    foreach (flight.modified[p])
      count += int'(flight.modified[p]);
    return count;
  endfunction

  function automatic void check_written(flight_c flight, int written, int slot, bit done);
    int vs2;
    int vs1;
    int consumed;
    int bound;
    string where;
    where = $sformatf("id %0d %s", flight.id, instr_text(flight.in));
    vs2 = history_vs2[flight.id][slot];
    vs1 = history_vs1[flight.id][slot];
    consumed = history_consumed[flight.id][slot];

    // passes whose sources and readers now allow the write
    if (flight.cause == 0 && !is_whole_register(flight.in))
      /*verilator unroll_disable*/
      for (int p = 0; p < flight.total; p++)
        if (flight.available[p] == 0 && flight.needed[p] <= history_vs2[flight.id][cycle % HISTORY]
            && history_consumed[flight.id][cycle % HISTORY] > p)
          flight.available[p] = cycle;
    if (flight.vs2_cover == 0 && history_vs2[flight.id][cycle % HISTORY] >= flight.total)
      flight.vs2_cover = cycle;
    if (flight.consumed_cover == 0 && history_consumed[flight.id][cycle % HISTORY] >= flight.total)
      flight.consumed_cover = cycle;

    // Earlier outside readers and writers of the destination bound the count of every instruction,
    // refused and empty ones included, and completion waits until they cover the group.
    bound = history_consumed[flight.id][(cycle + HISTORY - CONSUMED_BOUND_DELAY) % HISTORY];
    if (written > bound && !done && !flight.above_consumed) begin
      flight.above_consumed = 1'b1;
      fail("seq_vd_written_o", $sformatf("%s: count %0d above the consumed count %0d presented %0d cycles earlier",
           where, written, bound, CONSUMED_BOUND_DELAY));
    end
    if (done && consumed < flight.total)
      fail("seq_done_o", $sformatf("%s: completed with vd consumed to %0d of the group's %0d passes",
           where, consumed, flight.total));

    if (written < flight.last_written) begin
      fail("seq_vd_written_o", $sformatf("%s: count fell from %0d to %0d", where, flight.last_written, written));
      return;
    end
    if (written > flight.total)
      fail("seq_vd_written_o", $sformatf("%s: count %0d above the group's %0d passes", where, written, flight.total));
    if (written == flight.last_written)
      return;
    if (flight.cause != 0 && written != 0 && !done)
      fail("seq_vd_written_o", $sformatf("%s: refused instruction reports %0d passes", where, written));

    if (flight.cause == 0 && is_whole_register(flight.in)) begin
      if (!done)
        fail("seq_vd_written_o", $sformatf("%s: %0d passes reported before seq_done_o", where, written));
      if (flight.in.vl != 0 && vs2 < flight.total)
        fail("seq_vd_written_o", $sformatf("%s: %0d passes reported with vs2 written to %0d of %0d",
             where, written, vs2, flight.total));
      if (flight.in.vl != 0 && flight.in.op == OP_GATHER_VV && vs1 < flight.total)
        fail("seq_vd_written_o", $sformatf("%s: %0d passes reported with vs1 written to %0d", where, written, vs1));
      if (flight.in.vl != 0 && flight.in.op == OP_COMPRESS && vs1 < NUM_ROWS)
        fail("seq_vd_written_o", $sformatf("%s: %0d passes reported with the mask written to %0d", where, written, vs1));

      // A reverse or compress reads no source pass before the vs2 count covers the group and writes no
      // destination pass before the consumed count does, and it moves one pass a cycle, so its
      // completion trails each count by at least the passes that follow it.
      if (done && flight.in.vl != 0 && flight.in.op inside {OP_REVERSE, OP_COMPRESS}) begin
        if (cycle < flight.vs2_cover + crossbar_passes(flight.in))
          fail("seq_done_o", $sformatf("%s: completed %0d cycles after the vs2 count covered the group, with %0d source passes to read",
               where, cycle - flight.vs2_cover, crossbar_passes(flight.in)));
        if (cycle < flight.consumed_cover + modified_passes(flight))
          fail("seq_done_o", $sformatf("%s: completed %0d cycles after the consumed count covered the group, with %0d passes to write",
               where, cycle - flight.consumed_cover, modified_passes(flight)));
      end
    end else if (flight.cause == 0) begin
      /*verilator unroll_disable*/
      for (int p = flight.last_written; p < written && p < flight.total; p++) begin
        if (flight.needed[p] > vs2)
          fail("seq_vd_written_o", $sformatf("%s: pass %0d reported written with vs2 at %0d of the %0d it needs",
               where, p, vs2, flight.needed[p]));
        if (flight.available[p] != 0 && cycle - flight.available[p] > flight.pass_latency_max
            && (p == 0 || flight.step_at[p] <= flight.available[p]))
          flight.pass_latency_max = int'(cycle - flight.available[p]);
      end
    end

    /*verilator unroll_disable*/
    for (int p = flight.last_written + 1; p <= written && p <= flight.total; p++)
      flight.step_at[p] = cycle;
    flight.last_written = written;
  endfunction

  function automatic void check_duration(flight_c flight);
    int limit;
    int seen;
    if (!flight.quiet)
      return;
    limit = duration_limit(flight.in);
    seen = int'(flight.done_at - flight.issued);
    timed_count++;
    if (seen > limit)
      fail("seq_done_o", $sformatf("id %0d %s: issue to done %0d cycles, specified at most %0d",
           flight.id, instr_text(flight.in), seen, limit));
  endfunction

  always @(posedge clk_i) begin
    int slot;
    int written;
    bit lane_traffic;
    flight_c flight;
    /*verilator unroll_disable*/
    for (int id = 0; id < ids; id++) begin
      history_vs2[id][cycle % HISTORY] = watermark_vs2[id];
      history_vs1[id][cycle % HISTORY] = watermark_vs1[id];
      history_consumed[id][cycle % HISTORY] = watermark_consumed[id];
    end
    slot = int'((cycle + HISTORY - WATERMARK_INPUT_DELAY) % HISTORY);

    lane_traffic = 1'b0;
    /*verilator unroll_disable*/
    for (int c = 0; c < read_channels; c++)
      lane_traffic |= (rd_req_valid[c] & rd_req_ready[c]) != 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < write_channels; c++)
      lane_traffic |= (wr_valid[c] & wr_ready[c]) != 0;

    if (core_in_reset) begin
      if (seq_done_o != 0 || seq_error_o != 0 || seq_vd_written_o != 0)
        fail("seq_done_o", "completion or written count while the core is in reset");
      /*verilator unroll_disable*/
      foreach (inflight[id])
        if (inflight[id] != null) begin
          forget_port_group(inflight[id].in.vd, group_regs(inflight[id].in));
          inflight[id] = null;
          id_busy[id] = 1'b0;
        end
    end else if (rst_ni && core_reset_seen) begin
      if ($countones(seq_done_o & ~seq_error_o) > 1)
        fail("seq_done_o", $sformatf("%b: more than one instruction completed normally in a cycle", seq_done_o));
      /*verilator unroll_disable*/
      for (int id = 0; id < ids; id++) begin
        written = seq_vd_written_o[9 * id +: 9];
        flight = inflight[id];
        if (seq_error_o[id] && !seq_done_o[id])
          fail("seq_error_o", $sformatf("id %0d error without completion", id));
        if (flight == null) begin
          if (seq_done_o[id])
            fail("seq_done_o", $sformatf("id %0d completed while not in flight", id));
          if (written != 0 && core_reset_edges == 0)
            fail("seq_vd_written_o", $sformatf("id %0d not in flight reads %0d", id, written));
          continue;
        end
        /*verilator unroll_disable*/
        foreach (inflight[k])
          if (inflight[k] != null && k != id)
            flight.quiet = 1'b0;
        if (lane_traffic || watermark_vs2[id] < flight.total || watermark_consumed[id] < flight.total
            || (uses_vs1(flight.in) && watermark_vs1[id] < (flight.in.op == OP_COMPRESS ? NUM_ROWS : flight.total)))
          flight.quiet = 1'b0;
        check_written(flight, written, slot, seq_done_o[id]);
        if (seq_done_o[id]) begin
          flight.done_at = cycle;
          done_count++;
          if (seq_error_o[id] != (flight.cause != 0))
            fail("seq_error_o", $sformatf("id %0d %s: error %0d, expected refusal cause %b",
                 id, instr_text(flight.in), seq_error_o[id], flight.cause));
          if (flight.cause != 0)
            refused_count++;
          if (flight.cause == 0 && written != flight.total)
            fail("seq_vd_written_o", $sformatf("id %0d %s: %0d passes written at completion, expected %0d",
                 id, instr_text(flight.in), written, flight.total));
          check_duration(flight);
          if (flight.cause == 0)
            take_group(flight.in.vd, group_regs(flight.in));
          if (flight.readback && !later_writer(flight))
            queue_group_check(flight.in.vd, group_regs(flight.in), MODE_VALUE);
          last_retired[id] = flight;
          inflight[id] = null;
          id_busy[id] = 1'b0;
          set_watermarks(id, 256, 256, 256);
        end
      end
    end
  end

  // CONTROL OUTPUTS AND READIES AROUND RESET
  always @(posedge clk_i) begin
    bit [39:0] readies;
    longint unsigned since;
    readies = {ex_rd0_req_ready_o, ex_rd1_req_ready_o, ex_wr_ready_o, lsu_ld_ready_o, lsu_st_req_ready_o};
    since = (core_reset_edges != 0) ? 0 : cycle - core_release_cycle;
    if (rst_ni && core_reset_seen && since > CORE_RELEASE_HIGH) begin
      if ($isunknown({readies, ex_rd0_rsp_valid_o, ex_rd1_rsp_valid_o, lsu_st_rsp_valid_o, seq_issue_ready_o,
                      seq_vd_written_o, seq_done_o, seq_error_o}))
        fail("control", "unknown value on a control output after reset");
      if (seq_issue_ready_o !== 1'b1)
        fail("seq_issue_ready_o", "low outside reset");
    end
    if (core_in_reset && (seq_issue_ready_o || readies != 0))
      fail("ready", $sformatf("a ready is high %0d edges into the core reset", core_reset_edges));
    if (rst_ni && core_reset_seen && since < CORE_RELEASE_LOW && (seq_issue_ready_o || readies != 0))
      fail("ready", $sformatf("a ready is high in cycle %0d after rst_ni rose", since));
    if (rst_ni && core_reset_seen && since == CORE_RELEASE_HIGH
        && (readies != '1 || !seq_issue_ready_o))
      fail("ready", $sformatf("readies %h not all high in cycle %0d after rst_ni rose", readies, CORE_RELEASE_HIGH));
  end

  // SERVICE REQUESTS
  int        service_command = 0;
  int        service_limit;
  bit        service_write;
  bit [31:0] service_addr;
  bit [2:0]  service_size;
  bit [31:0] service_wdata;
  bit [31:0] service_rdata;
  int        service_resp;
  int        service_tag;
  instr_t    service_instr;
  bit        service_readback;
  int        service_vs2;
  int        service_vs1;
  int        service_consumed;
  int        service_id;

  // AHB-LITE MASTER
  typedef struct {
    bit        write;
    bit [31:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit        other;      // transfer to another slave on the bus
    int        waits;      // wait states the other slave inserts
    bit [1:0]  trans;      // NONSEQ, or IDLE and BUSY with the slave selected
    int        tag;
  } ahb_request_t;

  typedef struct {
    bit [31:0]       rdata;
    int              resp;
    int              wait_states;
    longint unsigned address_edge;   // hclk edge that sampled the address phase
    longint unsigned done_edge;
    real             done_time;
  } ahb_result_t;

  ahb_request_t ahb_queue [$];
  ahb_result_t  ahb_results [int];
  int           ahb_tag_next = 0;
  bit           ahb_address_valid = 1'b0;
  ahb_request_t ahb_address;
  bit           ahb_data_valid = 1'b0;
  ahb_request_t ahb_data;
  longint unsigned ahb_data_edge = 0;
  int           ahb_other_left = 0;
  int           ahb_data_waits = 0;
  bit           ahb_error_first = 1'b0;
  real          ahb_address_time = 0.0;   // when the last address phase was sampled
  int           ahb_address_tag = -1;
  int           fabric_reset_edges = 0;
  int           fabric_release_edges = 0;
  bit           fabric_released_once = 1'b0;
  bit           ahb_bus_ready;

  longint unsigned reset_hedge = 0;   // last hclk edge with either reset low

  always @(posedge hclk_i)
    if (!rst_ni || !hresetn_i)
      reset_hedge <= hcycle;

  function automatic bit core_register(bit [31:0] addr);
    return addr[11:0] >= 12'h004 && addr[11:0] <= 12'h02C;
  endfunction

  assign ahb_bus_ready = (ahb_data_valid && !ahb_data.other) ? ahb_hreadyout_o
                         : !(ahb_data_valid && ahb_data.other && ahb_other_left > 0);
  assign ahb_hready_i = ahb_bus_ready;

  always @(posedge hclk_i) begin
    ahb_result_t result;
    ahb_request_t next;
    bit ready;
    ready = ahb_bus_ready;
    if (!hresetn_i) begin
      fabric_reset_edges <= fabric_reset_edges + 1;
      fabric_release_edges <= 0;
      result.rdata = 0;
      result.resp = RESP_ABANDONED;
      result.wait_states = 0;
      result.address_edge = 0;
      result.done_edge = hcycle;
      result.done_time = $realtime;
      if (ahb_data_valid)
        ahb_results[ahb_data.tag] = result;
      if (ahb_address_valid)
        ahb_results[ahb_address.tag] = result;
      ahb_data_valid <= 1'b0;
      ahb_address_valid <= 1'b0;
      ahb_htrans_i <= 2'b00;
      ahb_hsel_i <= 1'b0;
    end else begin
      fabric_reset_edges <= 0;
      if (fabric_release_edges < 1000)
        fabric_release_edges <= fabric_release_edges + 1;
      fabric_released_once <= 1'b1;
      if (ready) begin
        if (ahb_data_valid) begin
          result.resp = (ahb_data.other || ahb_data.trans != 2'b10) ? RESP_OKAY
                        : (ahb_hresp_o ? RESP_ERROR : RESP_OKAY);
          result.rdata = ahb_data.other ? 32'h0 : ahb_hrdata_o;
          result.wait_states = ahb_data_waits;
          result.address_edge = ahb_data_edge;
          result.done_edge = hcycle;
          result.done_time = $realtime;
          ahb_results[ahb_data.tag] = result;
        end
        ahb_data_valid <= ahb_address_valid;
        ahb_data <= ahb_address;
        ahb_data_edge <= hcycle;
        ahb_data_waits <= 0;
        if (ahb_address_valid) begin
          ahb_hwdata_i <= ahb_address.wdata;
          ahb_address_time = $realtime;
          ahb_address_tag = ahb_address.tag;
          if (ahb_address.other)
            ahb_other_left <= ahb_address.waits;
        end
        // the first address phase is sampled at edge FABRIC_FIRST_EDGE after the release
        if (ahb_queue.size() != 0 && fabric_release_edges >= FABRIC_FIRST_EDGE - 2) begin
          next = ahb_queue.pop_front();
          ahb_address <= next;
          ahb_address_valid <= 1'b1;
          ahb_hsel_i <= !next.other;
          ahb_haddr_i <= next.addr;
          ahb_hwrite_i <= next.write;
          ahb_hsize_i <= next.size;
          ahb_htrans_i <= next.other ? 2'b10 : next.trans;
        end else begin
          ahb_address_valid <= 1'b0;
          ahb_htrans_i <= 2'b00;
          ahb_hsel_i <= 1'b0;
          ahb_haddr_i <= 32'hFFFF_FFF0;
        end
      end else begin
        ahb_data_waits <= ahb_data_waits + 1;
        if (ahb_data_valid && ahb_data.other && ahb_other_left > 0)
          ahb_other_left <= ahb_other_left - 1;
      end
    end
  end

  // AHB slave protocol
  always @(posedge hclk_i) begin
    bit ours;
    ours = ahb_data_valid && !ahb_data.other && ahb_data.trans == 2'b10;
    if (!hresetn_i) begin
      if (fabric_reset_edges >= FABRIC_RESET_EDGES && fabric_released_once
          && (ahb_hreadyout_o !== 1'b1 || ahb_hresp_o !== 1'b0 || ahb_hrdata_o !== 32'h0))
        fail(ahb_hrdata_o !== 32'h0 ? "ahb_hrdata_o" : "ahb_hreadyout_o",
             $sformatf("during the fabric reset: hreadyout %b, hresp %b, hrdata 0x%08h, expected 1, 0 and 0",
                       ahb_hreadyout_o, ahb_hresp_o, ahb_hrdata_o));
      ahb_error_first <= 1'b0;
    end else if (fabric_release_edges >= 1) begin
      if ($isunknown({ahb_hreadyout_o, ahb_hresp_o}))
        fail("ahb_hreadyout_o", "unknown response after the fabric reset");
      if (ahb_error_first) begin
        if (!(ahb_hresp_o && ahb_hreadyout_o))
          fail("ahb_hresp_o", "ERROR response not completed in its second cycle");
      end else if (ahb_hresp_o && ahb_hreadyout_o)
        fail("ahb_hresp_o", "ERROR response without its first cycle");
      ahb_error_first <= ahb_hresp_o && !ahb_hreadyout_o;
      if (!ours && (ahb_hreadyout_o !== 1'b1 || ahb_hresp_o !== 1'b0))
        fail("ahb_hreadyout_o", "wait state or ERROR with no transfer of this slave in its data phase");
      if (ours && ahb_hreadyout_o && !ahb_data.write && !ahb_hresp_o) begin
        if ($isunknown(ahb_hrdata_o))
          fail("ahb_hrdata_o", "unknown read data with OKAY");
      end else if (ahb_hrdata_o !== 32'h0)
        fail("ahb_hrdata_o", $sformatf("0x%08h outside the last cycle of a read (data phase of %s), expected 0",
             ahb_hrdata_o, !ahb_data_valid ? "no transfer" : ahb_data.other ? "another slave"
             : $sformatf("a %s of 0x%03h", direction(ahb_data.write), ahb_data.addr[11:0])));
    end
  end

  function automatic int ahb_submit(bit write, bit [31:0] addr, bit [2:0] size, bit [31:0] wdata, bit other, int waits);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.wdata = wdata;
    request.other = other;
    request.waits = waits;
    request.trans = 2'b10;
    request.tag = ahb_tag_next++;
    ahb_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic ahb_wait_body(int tag, output bit [31:0] rdata, output int resp);
    int limit;
    limit = 0;
    while (!ahb_results.exists(tag)) begin
      @(negedge clk_i);
      limit++;
      if (limit > 4000) begin
        fail("ahb", $sformatf("transfer %0d not completed after 4000 cycles", tag));
        resp = RESP_ABANDONED;
        rdata = 0;
        return;
      end
    end
    rdata = ahb_results[tag].rdata;
    resp = ahb_results[tag].resp;
  endtask

  // Wait states of a completed transfer against the specified range
  function automatic void check_wait_states(int tag, bit [31:0] addr, bit [2:0] size, int resp);
    int waits;
    int low;
    waits = ahb_results[tag].wait_states;
    if (resp == RESP_ERROR) begin
      low = (core_register(addr) && size == 3'd2 && addr[1:0] == 2'b00) ? AHB_FLAG_LOW_CYCLES : AHB_ERROR_LOW_CYCLES;
      if (waits != low)
        fail("ahb_hreadyout_o", $sformatf("ERROR for 0x%03h with %0d cycles of ahb_hreadyout_o low, specified %0d",
             addr, waits, low));
      return;
    end
    if (resp != RESP_OKAY)
      return;
    if (addr[11:0] == REG_ID[11:0] && waits != 0)
      fail("ahb_hreadyout_o", $sformatf("ID access with %0d wait states, specified 0", waits));
    if (core_register(addr)) begin
      if (waits < AHB_CORE_WAITS_MIN || waits > AHB_CORE_WAITS_MAX)
        fail("ahb_hreadyout_o", $sformatf("core register 0x%02h with %0d wait states, specified %0d to %0d",
             addr, waits, AHB_CORE_WAITS_MIN, AHB_CORE_WAITS_MAX));
      else if (waits > AHB_CORE_WAITS_SIMULATED && ahb_results[tag].address_edge > reset_hedge + AHB_RESET_QUIET_EDGES)
        fail("ahb_hreadyout_o", $sformatf("core register 0x%02h with %0d wait states, specified %0d or %0d in simulation",
             addr, waits, AHB_CORE_WAITS_MIN, AHB_CORE_WAITS_SIMULATED));
    end
  endfunction

  task automatic ahb_transfer_body();
    int tag;
    tag = ahb_submit(service_write, service_addr, service_size, service_wdata, 1'b0, 0);
    ahb_wait_body(tag, service_rdata, service_resp);
    if (service_resp != RESP_ABANDONED)
      check_wait_states(tag, service_addr, service_size, service_resp);
  endtask

  task automatic ahb_read(bit [31:0] addr, output bit [31:0] data);
    int resp;
    ahb_transfer(1'b0, addr, 3'd2, 0, data, resp);
    if (resp != RESP_OKAY)
      fail("ahb", $sformatf("read of 0x%02h answered %0d", addr, resp));
  endtask

  task automatic ahb_write(bit [31:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    int resp;
    ahb_transfer(1'b1, addr, 3'd2, data, rdata, resp);
    if (resp != RESP_OKAY)
      fail("ahb", $sformatf("write of 0x%02h answered %0d", addr, resp));
  endtask

  task automatic expect_register(bit [31:0] addr, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail("ahb_hrdata_o", $sformatf("%s (0x%02h): expected 0x%08h, seen 0x%08h", what, addr, value & mask, data & mask));
  endtask

  // SERVICE PROCESS
  // Waiting loops run in this one process and the tests call them through small wrappers,
  // because a task body is otherwise copied into every place that calls it.
  localparam int SERVE_IDLE         = 1;
  localparam int SERVE_PORTS        = 2;
  localparam int SERVE_INSTRUCTIONS = 3;
  localparam int SERVE_AHB          = 4;
  localparam int SERVE_AHB_WAIT     = 5;
  localparam int SERVE_ISSUE        = 6;

  initial forever begin
    wait (service_command != 0);
    case (service_command)
      SERVE_IDLE: begin
        instructions_idle_body(20000);
        ports_idle_body(20000);
        tick(WRITE_SETTLE);
      end
      SERVE_PORTS:        ports_idle_body(service_limit);
      SERVE_INSTRUCTIONS: instructions_idle_body(service_limit);
      SERVE_AHB:          ahb_transfer_body();
      SERVE_AHB_WAIT:     ahb_wait_body(service_tag, service_rdata, service_resp);
      SERVE_ISSUE:        issue_body(service_instr, service_readback, service_vs2, service_vs1, service_consumed, service_id);
      default: ;
    endcase
    service_command = 0;
  end

  task automatic serve(int command);
    service_command = command;
    wait (service_command == 0);
  endtask

  task automatic wait_idle();
    serve(SERVE_IDLE);
  endtask

  task automatic wait_until_ports_idle(int limit);
    service_limit = limit;
    serve(SERVE_PORTS);
  endtask

  task automatic wait_instructions_idle(int limit);
    service_limit = limit;
    serve(SERVE_INSTRUCTIONS);
  endtask

  task automatic ahb_wait(int tag, output bit [31:0] rdata, output int resp);
    service_tag = tag;
    serve(SERVE_AHB_WAIT);
    rdata = service_rdata;
    resp = service_resp;
  endtask

  task automatic ahb_transfer(bit write, bit [31:0] addr, bit [2:0] size, bit [31:0] wdata,
                              output bit [31:0] rdata, output int resp);
    service_write = write;
    service_addr = addr;
    service_size = size;
    service_wdata = wdata;
    serve(SERVE_AHB);
    rdata = service_rdata;
    resp = service_resp;
  endtask

  task automatic issue_with(instr_t in, bit readback, int vs2, int vs1, int consumed, output int id);
    service_instr = in;
    service_readback = readback;
    service_vs2 = vs2;
    service_vs1 = vs1;
    service_consumed = consumed;
    serve(SERVE_ISSUE);
    id = service_id;
  endtask

  // TEST ROUTINES
  task automatic tick(int count);
    repeat (count) @(negedge clk_i);
  endtask

  task automatic ports_idle_body(int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = result_tail != result_head;
      /*verilator unroll_disable*/
      for (int q = 0; q < READ_QUEUES; q++)
        busy |= reads_waiting(q) != 0 || reads_outstanding(q) != 0;
      /*verilator unroll_disable*/
      for (int q = 0; q < WRITE_QUEUES; q++)
        busy |= writes_waiting(q) != 0;
      if (busy) begin
        tick(1);
        waited++;
      end
    end while (busy && waited < limit);
    if (busy)
      fail("ex", $sformatf("lane and load/store traffic not drained after %0d cycles", limit));
  endtask

  task automatic instructions_idle_body(int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = issue_queue.size() != 0;
      /*verilator unroll_disable*/
      foreach (inflight[id])
        busy |= inflight[id] != null;
      if (busy) begin
        tick(1);
        waited++;
      end
    end while (busy && waited < limit);
    if (busy) begin
      /*verilator unroll_disable*/
      foreach (inflight[id])
        if (inflight[id] != null)
          fail("seq_done_o", $sformatf("id %0d %s not completed after %0d cycles", id,
               instr_text(inflight[id].in), limit));
      if (issue_queue.size() != 0)
        fail("seq_issue_ready_o", $sformatf("%0d instructions not accepted after %0d cycles", issue_queue.size(), limit));
    end
  endtask

  // Issue one instruction on the lowest free id; returns the id.
  task automatic issue_body(instr_t in, bit readback, int vs2, int vs1, int consumed, output int id);
    int waited;
    waited = 0;
    id = -1;
    while (id < 0) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 4 && id < 0; k++)
        if (!id_busy[k] && inflight[k] == null)
          id = k;
      if (id < 0) begin
        tick(1);
        waited++;
        if (waited > 20000) begin
          fail("seq_done_o", "no free instruction id for 20000 cycles");
          return;
        end
      end
    end
    id_busy[id] = 1'b1;
    set_watermarks(id, vs2, vs1, consumed);
    issue_queue.push_back('{in: in, id: id, readback: readback});
  endtask

  task automatic issue(instr_t in);
    int id;
    issue_with(in, 1'b1, 256, 256, 256, id);
  endtask

  task automatic run(instr_t in);
    issue(in);
    wait_idle();
  endtask

  task automatic lane_write(int tile, int register, int row, bit [63:0] data);
    push_write(tile, (row % 2 == 0) ? CH_WR : CH_LD, word_address(register, row), data, 1'b1);
  endtask

  task automatic write_group_element(int base, int i, bit [63:0] data);
    lane_write(i % NUM_TILES, base + i / REG_ELEMS, (i % REG_ELEMS) / NUM_TILES, data);
  endtask

  task automatic fill_register(int register, int kind);
    bit [63:0] value;
    /*verilator unroll_disable*/
    for (int e = 0; e < REG_ELEMS; e++) begin
      case (kind)
        0: value = random64();
        1: value = {32'h0, 8'(register), 8'(e / 8), 8'(e % 8), 8'hA5};
        default: value = 64'(e);
      endcase
      write_group_element(register, e, value);
    end
  endtask

  task automatic fill_all();
    /*verilator unroll_disable*/
    for (int r = 0; r < NUM_REGS; r++)
      fill_register(r, 0);
    wait_until_ports_idle(4000);
    tick(WRITE_SETTLE);
  endtask

  task automatic check_all();
    /*verilator unroll_disable*/
    for (int r = 0; r < NUM_REGS; r++)
      for (int w = 0; w < rows; w++)
        for (int t = 0; t < tiles; t++)
          push_read(t, (r + w) % 3, word_address(r, w), MODE_MODEL, 0, -1);
    wait_until_ports_idle(8000);
  endtask

  task automatic check_group(int base, int regs);
    queue_group_check(base, regs, MODE_MODEL);
    wait_until_ports_idle(8000);
  endtask

  task automatic write_mask(int register, int kind);
    bit [63:0] value;
    /*verilator unroll_disable*/
    for (int e = 0; e < REG_ELEMS; e++) begin
      case (kind)
        0: value = '1;
        1: value = '0;
        2: value = 64'h5555_5555_5555_5555;
        3: value = random64() & random64() & random64();
        4: value = 64'h0001_0000_0000_0800 << (e % 7);
        default: value = random64();
      endcase
      write_group_element(register, e, value);
    end
  endtask

  // Indices of a gather: every element once, plus values at and beyond VLMAX.
  task automatic write_indices(int base, int lmul, int kind);
    int maxel;
    bit [63:0] value;
    maxel = REG_ELEMS << lmul;
    /*verilator unroll_disable*/
    for (int i = 0; i < maxel; i++) begin
      case (kind)
        0: value = 64'((i * 37 + 11) % maxel);
        1: value = random64() % 64'(maxel);
        default: begin
          case (random_below(8))
            0: value = 64'(maxel);
            1: value = 64'(maxel + 1);
            2: value = '1;
            3: value = 64'h8000_0000_0000_0000 | 64'(i);
            4: value = 64'h0000_0001_0000_0000 + 64'(i % maxel);
            default: value = random64() % 64'(maxel);
          endcase
        end
      endcase
      write_group_element(base, i, value);
    end
  endtask

  task automatic clear_counters();
    ahb_write(REG_CYCLES, 32'h0);
  endtask

  task automatic print_counters(string label);
    bit [31:0] cycles;
    bit [31:0] busy;
    bit [31:0] stalls;
    ahb_read(REG_CYCLES, cycles);
    ahb_read(REG_BUSY, busy);
    ahb_read(REG_STALLS, stalls);
    $display("%s: CYCLES %0d BUSY_CYCLES %0d STALL_CYCLES %0d", label, cycles, busy, stalls);
  endtask

  task automatic reset_both();
    rst_ni = 1'b0;
    hresetn_i = 1'b0;
    tick(8);
    @(posedge hclk_i);
    #0.2 hresetn_i = 1'b1;
    tick(1);
    rst_ni = 1'b1;
    tick(12);
  endtask

  function automatic instr_t random_slide(int lmul);
    instr_t in;
    int regs;
    int maxel;
    regs = 1 << lmul;
    maxel = REG_ELEMS << lmul;
    in.op = 4'(random_below(4));
    in.lmul = 2'(lmul);
    in.vd = 5'(random_below(32 / regs) * regs);
    in.vs2 = 5'(random_below(32 / regs) * regs);
    if (in.op inside {OP_SLIDEUP, OP_SLIDE1UP})
      while (in.vs2 == in.vd)
        in.vs2 = 5'(random_below(32 / regs) * regs);
    in.vm = random_below(3) != 0;
    if (!in.vm && in.vd == 0)
      in.vd = 5'(regs);
    if (in.op inside {OP_SLIDEUP, OP_SLIDE1UP} && in.vs2 == in.vd)
      in.vs2 = 5'((in.vd + regs) % 32);
    in.vs1 = 0;
    in.vl = random_below(4) == 0 ? maxel : random_below(maxel + 1);
    in.scalar = random64();
    if (in.op <= OP_SLIDEDOWN)
      case (random_below(6))
        0: in.scalar = 0;
        1: in.scalar = 1;
        2: in.scalar = 64'(random_below(maxel));
        3: in.scalar = 64'(maxel + random_below(3));
        default: in.scalar = 64'(random_below(16));
      endcase
    return in;
  endfunction

  // SMOKE
  task automatic test_smoke();
    bit [31:0] count;
    bit [9:0] address;
    int id;

    expect_register(REG_ID, '1, {ID_VALUE[31:8], 8'(num_slots)}, "ID after reset");
    expect_register(REG_CTRL, '1, 32'h1, "CTRL after reset");
    expect_register(REG_STATUS, '1, 32'h0, "STATUS after reset");
    expect_register(REG_ERROR, '1, 32'h0, "ERROR after reset");
    expect_register(REG_REFUSED, '1, 32'h0, "REFUSED_COUNT after reset");

    // overwrite nonzero words with fewer set bits in every bank of every tile
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      for (int w = 0; w < 4; w++) begin
        push_write(t, CH_WR, word_address(9, w), 64'hFFFF_FFFF_FFFF_FFFF, 1'b1);
        push_write(t, CH_LD, word_address(10, w), 64'hF0F0_F0F0_F0F0_F0F0, 1'b1);
      end
    wait_until_ports_idle(200);
    tick(WRITE_SETTLE);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      for (int w = 0; w < 4; w++) begin
        push_write(t, CH_LD, word_address(9, w), 64'h1 << (t * 8 + w), 1'b1);
        push_write(t, CH_WR, word_address(10, w), 64'h0F00_0000_0000_0000, 1'b1);
      end
    wait_until_ports_idle(200);
    tick(WRITE_SETTLE);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      for (int w = 0; w < 4; w++) begin
        push_read(t, CH_RD0, word_address(9, w), MODE_MODEL, 0, -1);
        push_read(t, CH_RD1, word_address(10, w), MODE_MODEL, 0, -1);
        push_read(t, CH_ST, word_address(9, w), MODE_MODEL, 0, -1);
        push_read(t, CH_ST, word_address(10, w), MODE_MODEL, 0, -1);
      end
    wait_until_ports_idle(200);

    // words for the same-word cases, in every tile
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      for (int w = 0; w < rows; w++) begin
        push_write(t, CH_WR, word_address(11, w), 64'hA0A0_0000_0000_0000 | 64'(w), 1'b1);
        push_write(t, CH_LD, word_address(12, w), 64'hB0B0_0000_0000_0000 | 64'(w), 1'b1);
      end
    settle_writes();

    // a lane read with the ex_wr handshake sees the old word, a cycle later the new one
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      address = word_address(11, t);
      push_read(t, CH_RD0, address, MODE_VALUE, model.read_word(t, address), -1);
      push_write(t, CH_WR, address, 64'h1111_0000_0000_0000 | 64'(t), 1'b1);
    end
    settle_writes();
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      address = word_address(11, t + 8);
      push_write(t, CH_WR, address, 64'h1111_1000_0000_0000 | 64'(t), 1'b1);
      tick(1);
      push_read(t, CH_RD1, address, MODE_VALUE, 64'h1111_1000_0000_0000 | 64'(t), -1);
    end
    settle_writes();

    // the same against lsu_ld, and a store read with the load's handshake sees the new word
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      address = word_address(12, t);
      push_read(t, CH_RD0, address, MODE_VALUE, model.read_word(t, address), -1);
      push_write(t, CH_LD, address, 64'h2222_0000_0000_0000 | 64'(t), 1'b1);
    end
    settle_writes();
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      address = word_address(12, t + 8);
      push_write(t, CH_LD, address, 64'h2222_1000_0000_0000 | 64'(t), 1'b1);
      tick(1);
      push_read(t, CH_RD1, address, MODE_VALUE, 64'h2222_1000_0000_0000 | 64'(t), -1);
    end
    settle_writes();
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      address = word_address(12, t + 16);
      push_write(t, CH_LD, address, 64'h2222_2000_0000_0000 | 64'(t), 1'b1);
      push_read(t, CH_ST, address, MODE_VALUE, 64'h2222_2000_0000_0000 | 64'(t), -1);
      tick(1);
    end
    settle_writes();

    // whole register file through every port, part of it with responses held off
    fill_all();
    response_backpressure = 40;
    check_all();
    response_backpressure = 0;

    // one instruction of each kind
    write_mask(0, 5);
    write_indices(11, 0, 2);
    write_mask(16, 3);
    wait_until_ports_idle(2000);
    tick(WRITE_SETTLE);
    run(make_instr(OP_SLIDEUP, 1, 2, 0, 1, 0, 256, 3));
    run(make_instr(OP_SLIDEDOWN, 3, 4, 0, 0, 0, 200, 5));
    run(make_instr(OP_SLIDE1UP, 5, 6, 0, 1, 0, 256, 64'hDEAD_BEEF_0123_4567));
    run(make_instr(OP_SLIDE1DOWN, 7, 8, 0, 0, 0, 100, 64'h0BAD_CAFE_0000_0001));
    run(make_instr(OP_GATHER_VV, 9, 10, 11, 1, 0, 256, 0));
    run(make_instr(OP_GATHER_VX, 12, 13, 0, 0, 0, 256, 17));
    run(make_instr(OP_COMPRESS, 14, 15, 16, 1, 0, 256, 0));
    run(make_instr(OP_REVERSE, 17, 18, 0, 1, 0, 256, 0));

    expect_register(REG_SLIDES, '1, 4, "SLIDE_COUNT");
    expect_register(REG_GATHERS, '1, 2, "GATHER_COUNT");
    expect_register(REG_COMPRESS, '1, 1, "COMPRESS_COUNT");
    expect_register(REG_REVERSE, '1, 1, "REVERSE_COUNT");
    expect_register(REG_REFUSED, '1, 0, "REFUSED_COUNT");
    expect_register(REG_STATUS, '1, 0, "STATUS idle");
    ahb_read(REG_CYCLES, count);
    if (count < 1000)
      fail("ahb_hrdata_o", $sformatf("CYCLES %0d after more than 1000 cycles", count));
    ahb_read(REG_BUSY, count);
    if (count < 180)
      fail("ahb_hrdata_o", $sformatf("BUSY_CYCLES %0d after eight instructions", count));

    // STATUS while an instruction is in flight
    issue(make_instr(OP_GATHER_VV, 20, 21, 11, 1, 0, 256, 0));
    tick(40);
    expect_register(REG_STATUS, 32'h71, 32'h11, "STATUS with one gather in flight");
    wait_idle();
    check_all();
  endtask

  // SLIDES
  task automatic test_slides();
    bit [63:0] amounts [8];
    int vls [4];
    int regs;
    int maxel;
    int vd;
    int vs2;
    instr_t in;

    fill_all();
    write_mask(0, 5);
    wait_until_ports_idle(2000);
    tick(WRITE_SETTLE);

    // one at a time, timed against the specified latencies
    /*verilator unroll_disable*/
    for (int lmul = 0; lmul < 4; lmul++) begin
      regs = 1 << lmul;
      maxel = REG_ELEMS << lmul;
      amounts = '{0, 1, 7, 8, 11, maxel, maxel + 3, 64'hFFFF_FFFF_FFFF_FFFF};
      vls = '{maxel, maxel - 5, 0, 37};
      /*verilator unroll_disable*/
      for (int op = 0; op < 2; op++)
        for (int k = 0; k < 8; k++) begin
          vd = ((k + 1) * regs) % 32;
          vs2 = (vd + 8 + regs * (k % 3)) % 32;
          if (op == OP_SLIDEDOWN && k == 4)
            vs2 = vd;
          if (vd == 0)
            vd = regs;
          if (op == OP_SLIDEUP && ranges_overlap(vd, regs, vs2, regs))
            vs2 = (vd + regs) % 32;
          in = make_instr(4'(op), vd, vs2, 0, k % 2, lmul, (k < 4) ? vls[k] : vls[(k + lmul) % 4], amounts[k]);
          run(in);
        end
      /*verilator unroll_disable*/
      for (int op = 2; op < 4; op++)
        for (int k = 0; k < 3; k++) begin
          vd = ((k + 2) * regs) % 32;
          vs2 = (op == OP_SLIDE1DOWN && k == 2) ? vd : (vd + regs) % 32;
          in = make_instr(4'(op), vd, vs2, 0, k != 1, lmul, k == 0 ? maxel : (k == 1 ? 1 : 13), random64());
          run(in);
        end
    end

    // several in flight, sharing registers
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++)
      issue(random_slide(random_below(3)));
    wait_idle();
    check_all();
  endtask

  // BARE TILE PORTS
  int bare_commands_sent = 0;
  int bare_commands_popped = 0;
  int bare_gloads_done = 0;
  int bare_rounds_done = 0;
  int bare_sources_seen = 0;

  always @(posedge clk_i)
    if (bare_rst_n) begin
      bare_commands_popped += int'(bare_cmd_pop);
      bare_gloads_done += int'(bare_gload_done);
      bare_rounds_done += int'(bare_round_done);
      if (bare_source_valid) begin
        bare_sources_seen++;
        if (bare_source_data !== 64'd0)
          fail("xbar_src_data_o", $sformatf("bare tile: %h for a PREAD with cmd_zero_i", bare_source_data));
      end
    end

  localparam int BARE_GLOADS  = 0;
  localparam int BARE_ROUNDS  = 1;
  localparam int BARE_SOURCES = 2;

  function automatic int bare_count(int which);
    case (which)
      BARE_GLOADS: return bare_gloads_done;
      BARE_ROUNDS: return bare_rounds_done;
      default:     return bare_sources_seen;
    endcase
  endfunction

  task automatic bare_wait(int which, int target, string what);
    int waited;
    waited = 0;
    while (bare_count(which) < target && waited < 200) begin
      tick(1);
      waited++;
    end
    if (bare_count(which) < target)
      fail("bench", $sformatf("bare tile: no %s after 200 cycles", what));
  endtask

  // Each call starts and ends just after a falling edge, so a registered ready read here holds
  // until the next rising edge.
  task automatic bare_write(int register, int row, bit [63:0] data);
    int waited;
    bare_write_valid = 1'b1;
    bare_write_addr = word_address(register, row);
    bare_write_data = data;
    waited = 0;
    while (!bare_write_ready && waited < 50) begin
      tick(1);
      waited++;
    end
    tick(1);
    bare_write_valid = 1'b0;
  endtask

  task automatic bare_check(int register, int row, bit [63:0] expected, string what);
    int waited;
    bare_read_valid = 1'b1;
    bare_read_addr = word_address(register, row);
    waited = 0;
    while (!bare_read_ready && waited < 50) begin
      tick(1);
      waited++;
    end
    tick(1);
    bare_read_valid = 1'b0;
    while (!bare_response_valid && waited < 50) begin
      tick(1);
      waited++;
    end
    if (!bare_response_valid)
      fail("ex_rd0_rsp_valid_o", $sformatf("bare tile: no response for v%0d row %0d", register, row));
    else if (bare_response_data !== expected)
      fail("ex_rd0_rsp_data_o", $sformatf("bare tile v%0d row %0d %s: expected %h, seen %h", register, row, what,
           expected, bare_response_data));
    tick(1);
  endtask

  // GLOAD with cmd_index_i, or PREAD of zero. Commands wait for a credit as the top's do.
  task automatic bare_command(bit gload, int slot, int register, int row, int index, bit last);
    while (bare_commands_sent - bare_commands_popped >= 8)
      tick(1);
    bare_commands_sent++;
    bare_cmd_valid = 1'b1;
    bare_cmd_op = gload;
    bare_cmd_slot = 5'(slot);
    bare_cmd_dst_reg = 5'(register);
    bare_cmd_row = 5'(row);
    bare_cmd_index = 12'(index);
    bare_cmd_last = last;
    tick(1);
    bare_cmd_valid = 1'b0;
    bare_cmd_last = 1'b0;
  endtask

  task automatic bare_segment(int segment, bit last, bit [511:0] data);
    bare_ring_valid = 1'b1;
    bare_ring_last = last;
    bare_ring_segment = 8'(segment);
    bare_ring_data = data;
    tick(1);
    bare_ring_valid = 1'b0;
    bare_ring_last = 1'b0;
  endtask

  function automatic bit [511:0] random_segment();
    bit [511:0] data;
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++)
      data[64 * j +: 64] = random64();
    return data;
  endfunction

  // Slot rules of the tile's ring and command ports, in three rounds. Slot s of the first round
  // writes v20 row s from segment 5, which passes twice with other data the second time. The second
  // round loads slots 0 to 7 and then sends a PREAD whose slot field is 7. The third loads slot 21
  // alone, so the scan passes slot 20, which was cleared after the first round.
  task automatic bare_tile_slots();
    bit [511:0] captured;
    bit [511:0] repeated;
    bit [511:0] segment;
    bit [63:0] kept [2];

    bare_clock_on = 1'b1;
    bare_rst_n = 1'b0;
    tick(2);
    bare_rst_n = 1'b1;
    tick(2);

    // segment passing twice
    /*verilator unroll_disable*/
    for (int s = 0; s < 24; s++)
      bare_command(1'b1, s, 20, s, 5 * 8 + s % 8, s == 23);
    bare_wait(BARE_GLOADS, 1, "sts_gload_done_o");
    captured = random_segment();
    repeated = random_segment();
    bare_segment(5, 1'b0, captured);
    tick(1);
    bare_segment(5, 1'b0, repeated);
    bare_segment(6, 1'b1, random_segment());
    bare_wait(BARE_ROUNDS, 1, "sts_round_done_o");
    /*verilator unroll_disable*/
    for (int s = 0; s < 24; s++)
      bare_check(20, s, captured[64 * (s % 8) +: 64], $sformatf("from slot %0d", s));

    // PREAD with a slot number
    kept[0] = random64();
    kept[1] = random64();
    bare_write(22, 7, kept[0]);
    bare_write(20, 20, kept[1]);
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      bare_command(1'b1, s, 21, s, 9 * 8 + s, s == 7);
    bare_wait(BARE_GLOADS, 2, "sts_gload_done_o");
    bare_command(1'b0, 7, 22, 7, 10 * 8 + 3, 1'b0);
    bare_wait(BARE_SOURCES, 1, "xbar_src_valid_o");
    segment = random_segment();
    bare_segment(9, 1'b0, segment);
    bare_segment(10, 1'b1, random_segment());
    bare_wait(BARE_ROUNDS, 2, "sts_round_done_o");
    /*verilator unroll_disable*/
    for (int s = 0; s < 8; s++)
      bare_check(21, s, segment[64 * s +: 64], $sformatf("from slot %0d", s));
    bare_check(22, 7, kept[0], "not a GLOAD destination");

    // slot 20 skipped
    bare_command(1'b1, 21, 23, 0, 14 * 8 + 1, 1'b1);
    bare_wait(BARE_GLOADS, 3, "sts_gload_done_o");
    segment = random_segment();
    bare_segment(14, 1'b1, segment);
    bare_wait(BARE_ROUNDS, 3, "sts_round_done_o");
    bare_check(23, 0, segment[127:64], "from slot 21");
    bare_check(20, 20, kept[1], "of slot 20, not loaded in the round");
    bare_clock_on = 1'b0;
  endtask

  // GATHER
  task automatic test_gather();
    int regs;
    int maxel;
    int first;
    int second;
    instr_t in;
    bit [63:0] indices [6];
    bit [31:0] stalls;

    bare_tile_slots();
    fill_all();
    write_mask(0, 5);
    wait_until_ports_idle(2000);
    tick(WRITE_SETTLE);

    // ring: the difference of a two-round and a one-round gather is one round
    write_indices(3, 0, 0);
    wait_until_ports_idle(2000);
    tick(WRITE_SETTLE);
    run(make_instr(OP_GATHER_VV, 1, 2, 3, 1, 0, 128, 0));
    first = int'(last_retired[0].done_at - last_retired[0].issued);
    run(make_instr(OP_GATHER_VV, 1, 2, 3, 1, 0, 256, 0));
    second = int'(last_retired[0].done_at - last_retired[0].issued);
    $display("FIGURE gather_round_cycles %0d", second - first);
    if (second - first != RING_CHECK)
      fail("seq_done_o", $sformatf("vl 256 gather %0d cycles longer than vl 128, specified %0d with one cycle a ring hop",
           second - first, RING_CHECK));

    // .vv at every LMUL, indices covering every lane and segment, and out of range
    /*verilator unroll_disable*/
    for (int lmul = 0; lmul < 4; lmul++) begin
      regs = 1 << lmul;
      maxel = REG_ELEMS << lmul;
      write_indices(16, lmul, 0);
      write_indices(24, lmul, 2);
      wait_until_ports_idle(4000);
      tick(WRITE_SETTLE);
      run(make_instr(OP_GATHER_VV, 8, 0, 16, 1, lmul, maxel, 0));
      run(make_instr(OP_GATHER_VV, (8 + regs) % 16 == 0 ? 8 : 8 + regs * (lmul < 3), 0, 24, 0, lmul,
                     (lmul == 3) ? 600 : maxel - 3, 0));
      run(make_instr(OP_GATHER_VV, 8, 0, 24, 1, lmul, 19, 0));

      indices = '{0, 5, maxel - 1, maxel, 64'hFFFF_FFFF_FFFF_FFFF, 64'h1_0000_0003};
      /*verilator unroll_disable*/
      foreach (indices[k]) begin
        in = make_instr(OP_GATHER_VX, 8, (k % 2 == 0) ? 0 : 16, 0, k % 3 != 2, lmul, (k == 1) ? 77 : maxel, indices[k]);
        run(in);
      end
    end

    // one tile's permute reads held off by lane traffic on all four banks
    fill_register(28, 0);
    fill_register(29, 0);
    write_indices(10, 0, 0);
    wait_until_ports_idle(4000);
    tick(WRITE_SETTLE);
    clear_counters();
    issue(make_instr(OP_GATHER_VV, 9, 8, 10, 1, 0, 256, 0));
    /*verilator unroll_disable*/
    for (int k = 0; k < 300; k++) begin
      push_read(3, CH_RD0, word_address(28, k % NUM_ROWS), MODE_MODEL, 0, -1);
      push_read(3, CH_RD1, word_address(29, k % NUM_ROWS), MODE_MODEL, 0, -1);
      push_write(3, CH_WR, word_address(30, k % NUM_ROWS), random64(), 1'b1);
      push_write(3, CH_LD, word_address(31, k % NUM_ROWS), random64(), 1'b1);
      tick(1);
    end
    wait_idle();
    ahb_read(REG_STALLS, stalls);
    $display("gather with tile 3 held off by lane traffic: STALL_CYCLES %0d", stalls);
    if (stalls == 0)
      fail("bench", "the lane traffic in tile 3 created no bank stall, so the held-off gather was not exercised");
    check_group(9, 1);

    // several in flight
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      issue(make_instr(OP_GATHER_VV, 12 + k % 2, 16, 24, k % 2, 0, 256 - k * 40, 0));
      issue(make_instr(OP_GATHER_VX, 14 + k % 2, 16, 0, 1, 0, 256, 64'(k * 50)));
    end
    wait_idle();
    check_all();
  endtask

  // COMPRESS
  task automatic test_compress();
    int regs;
    int maxel;
    int vd;
    int vs2;
    int mask;

    fill_all();
    wait_until_ports_idle(2000);
    tick(WRITE_SETTLE);
    /*verilator unroll_disable*/
    for (int lmul = 0; lmul < 4; lmul++) begin
      regs = 1 << lmul;
      maxel = REG_ELEMS << lmul;
      vd = (lmul == 3) ? 8 : 2 * regs;
      vs2 = (lmul == 3) ? 16 : 3 * regs + (lmul == 0 ? 1 : 0);
      /*verilator unroll_disable*/
      for (int kind = 0; kind < 6; kind++) begin
        mask = (kind % 2 == 0) ? 0 : (lmul == 3 ? 24 : 31);
        write_mask(mask, kind);
        wait_until_ports_idle(2000);
        tick(WRITE_SETTLE);
        run(make_instr(OP_COMPRESS, vd, vs2, mask, kind % 2, lmul, maxel, 0));
        run(make_instr(OP_COMPRESS, vd, vs2, mask, 1, lmul, (kind * 97 + 13) % maxel, 0));
      end
    end

    // mask register inside the source group, vl 0, and several in flight
    write_mask(17, 5);
    wait_until_ports_idle(2000);
    tick(WRITE_SETTLE);
    run(make_instr(OP_COMPRESS, 4, 16, 17, 1, 1, 512, 0));
    run(make_instr(OP_COMPRESS, 4, 16, 17, 1, 1, 0, 0));
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      issue(make_instr(OP_COMPRESS, 1 + k % 3, 5 + k % 2, 17 + k % 2, 1, 0, 256 - k * 30, 0));
    wait_idle();
    check_all();
  endtask

  // REVERSE
  task automatic test_reverse();
    int vls [4];
    int regs;
    int maxel;

    fill_all();
    write_mask(0, 5);
    wait_until_ports_idle(2000);
    tick(WRITE_SETTLE);
    vls = '{13, 8, 1, 256};
    /*verilator unroll_disable*/
    foreach (vls[k]) begin
      run(make_instr(OP_REVERSE, 1, 2, 0, 1, 0, vls[k], 0));
      run(make_instr(OP_REVERSE, 3, 2, 0, 0, 0, vls[k], 0));
    end
    run(make_instr(OP_REVERSE, 1, 2, 0, 1, 0, 0, 0));
    /*verilator unroll_disable*/
    for (int lmul = 1; lmul < 4; lmul++) begin
      regs = 1 << lmul;
      maxel = REG_ELEMS << lmul;
      run(make_instr(OP_REVERSE, regs, 2 * regs, 0, 1, lmul, maxel, 0));
      run(make_instr(OP_REVERSE, 2 * regs, (lmul == 3) ? 0 : 3 * regs, 0, 0, lmul, maxel - 3, 0));
      run(make_instr(OP_REVERSE, regs, 2 * regs, 0, 1, lmul, 13 + 8 * lmul, 0));
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      issue(make_instr(OP_REVERSE, 4 + k % 4, 8 + k % 3, 0, k % 2, 0, 256 - k * 29, 0));
    wait_idle();
    check_all();
  endtask

  // CHAINING
  // The producer writes vs2 (and vs1) pass by pass through ex_wr and raises the count after each
  // handshake; the consumer reads the old vd pass by pass through ex_rd1 and raises its count after
  // each handshake; a downstream reader follows seq_vd_written_o on ex_rd0.
  int chain_first = 0;   // 1: the vs2 producer mostly steps first, 2: the reader of vd does

  task automatic chained_run(instr_t in, bit produce_vs2, bit produce_vs1, bit consume_vd);
    bit [63:0] old_vd [];
    bit [63:0] new_vs2 [];
    bit [63:0] new_vs1 [];
    int passes;
    int vs1_passes;
    int produced;
    int produced_vs1;
    int consumed;
    int followed;
    int written;
    int id;
    int waited;
    int choice;
    bit [9:0] address;
    int element;

    passes = group_passes(in);
    vs1_passes = (in.op == OP_COMPRESS) ? NUM_ROWS : passes;
    old_vd = new[vlmax(in)];
    /*verilator unroll_disable*/
    foreach (old_vd[i])
      old_vd[i] = model.group_get(in.vd, i);
    new_vs2 = new[vlmax(in)];
    /*verilator unroll_disable*/
    foreach (new_vs2[i]) begin
      new_vs2[i] = random64();
      if (produce_vs2)
        model.group_set(in.vs2, i, new_vs2[i]);
    end
    new_vs1 = new[vs1_passes * NUM_TILES];
    /*verilator unroll_disable*/
    foreach (new_vs1[i]) begin
      new_vs1[i] = (in.op == OP_GATHER_VV) ? ((random_below(5) == 0) ? 64'(vlmax(in) + i) : random64() % 64'(vlmax(in)))
                                           : random64();
      if (produce_vs1)
        model.group_set(in.vs1, i, new_vs1[i]);
    end

    issue_with(in, 1'b1, produce_vs2 ? 0 : 256, produce_vs1 ? 0 : 256, consume_vd ? 0 : 256, id);
    produced = produce_vs2 ? 0 : passes;
    produced_vs1 = produce_vs1 ? 0 : vs1_passes;
    consumed = consume_vd ? 0 : passes;
    followed = 0;
    waited = 0;
    while (!(produced == passes && produced_vs1 == vs1_passes && consumed == passes)) begin
      choice = random_below(3);
      if (chain_first == 2 && consumed < passes && random_below(4) != 0)
        choice = 2;
      else if (chain_first == 1 && produced < passes && random_below(4) != 0)
        choice = 0;
      if (choice == 0 && produced < passes) begin
        /*verilator unroll_disable*/
        for (int t = 0; t < tiles; t++) begin
          element = produced * NUM_TILES + t;
          push_write(t, CH_WR, word_address(in.vs2 + produced / NUM_ROWS, produced % NUM_ROWS), new_vs2[element], 1'b0);
        end
        produced++;
        while (write_queue_busy(CH_WR))
          tick(1);
        watermark_vs2[id] = 9'(produced);
      end else if (choice == 1 && produced_vs1 < vs1_passes) begin
        /*verilator unroll_disable*/
        for (int t = 0; t < tiles; t++) begin
          element = produced_vs1 * NUM_TILES + t;
          push_write(t, CH_LD, word_address(in.vs1 + produced_vs1 / NUM_ROWS, produced_vs1 % NUM_ROWS),
                     new_vs1[element], 1'b0);
        end
        produced_vs1++;
        while (write_queue_busy(CH_LD))
          tick(1);
        watermark_vs1[id] = 9'(produced_vs1);
      end else if (choice == 2 && consumed < passes) begin
        /*verilator unroll_disable*/
        for (int t = 0; t < tiles; t++) begin
          element = consumed * NUM_TILES + t;
          // with vd on vs2 the producer is an earlier writer of the word
          push_read(t, CH_RD1, word_address(in.vd + consumed / NUM_ROWS, consumed % NUM_ROWS), MODE_VALUE,
                    (produce_vs2 && in.vd == in.vs2 && consumed < produced) ? new_vs2[element] : old_vd[element], -1);
        end
        consumed++;
        while (read_queue_busy(CH_RD1))
          tick(1);
        watermark_consumed[id] = 9'(consumed);
      end
      follow_written(in, id, followed);
      tick(random_below(3));
      waited++;
      if (waited > 20000) begin
        fail("bench", "chained run did not finish its steps");
        break;
      end
    end
    while (inflight[id] != null && waited < 40000) begin
      follow_written(in, id, followed);
      tick(1);
      waited++;
    end
    wait_idle();
  endtask

  function automatic bit write_queue_busy(int channel);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      if (writes_waiting(t * 2 + channel) != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit read_queue_busy(int channel);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      if (reads_waiting(t * 3 + channel) != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // A load writes the destination pass by pass ahead of the instruction, and the consumed count
  // follows each pass's handshakes. Readers follow seq_vd_written_o.
  task automatic outside_writer_first(instr_t in);
    bit [63:0] loaded [];
    int id;
    int followed;
    int passes;
    passes = group_passes(in);
    loaded = new[vlmax(in)];
    /*verilator unroll_disable*/
    foreach (loaded[i]) begin
      loaded[i] = random64();
      model.group_set(in.vd, i, loaded[i]);
    end
    issue_with(in, 1'b1, 256, 256, 0, id);
    followed = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < passes; c++) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++)
        push_write(t, CH_LD, word_address(in.vd + c / NUM_ROWS, c % NUM_ROWS), loaded[c * NUM_TILES + t], 1'b0);
      while (write_queue_busy(CH_LD)) begin
        follow_written(in, id, followed);
        tick(1);
      end
      /*verilator unroll_disable*/
      for (int k = 0; k < 1 + random_below(4); k++) begin
        follow_written(in, id, followed);
        tick(1);
      end
      if (inflight[id] != null)
        watermark_consumed[id] = 9'(c + 1);
    end
    while (inflight[id] != null) begin
      follow_written(in, id, followed);
      tick(1);
    end
    wait_idle();
  endtask

  // Read every pass that seq_vd_written_o newly covers and expect its final value.
  task automatic follow_written(instr_t in, int id, inout int followed);
    int written;
    bit [9:0] address;
    if (inflight[id] == null)
      return;
    written = seq_vd_written_o[9 * id +: 9];
    while (followed < written && followed < group_passes(in)) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++) begin
        address = word_address(in.vd + followed / NUM_ROWS, followed % NUM_ROWS);
        push_read(t, CH_RD0, address, MODE_VALUE, model.read_word(t, address), -1);
      end
      followed++;
    end
  endtask

  // Source count stepped one pass at a time; each step is timed to seq_vd_written_o.
  task automatic slide_pass_latency();
    instr_t in;
    int id;
    int passes;
    int high;
    longint unsigned stepped;
    int target;

    in = make_instr(OP_SLIDEDOWN, 6, 4, 0, 1, 1, 512, 3);
    passes = group_passes(in);
    issue_with(in, 1'b1, 0, 256, 256, id);
    tick(30);
    /*verilator unroll_disable*/
    for (int count = 1; count <= passes; count++) begin
      watermark_vs2[id] = 9'(count);
      stepped = cycle;
      target = (count >= passes) ? passes : count - 1;
      if (count % 4 != 0 && count < passes) begin
        tick(2);
        continue;
      end
      while (seq_vd_written_o[9 * id +: 9] < target && cycle < stepped + 60)
        tick(1);
      tick(4);
    end
    wait_idle();
    high = last_retired[id].pass_latency_max;
    $display("FIGURE slide_pass_latency_cycles %0d", high);
    if (high == 0)
      fail("bench", "slide pass latency not measured");
    else if (high > SLIDE_PASS_LIMIT)
      fail("seq_vd_written_o", $sformatf("source count to written count %0d cycles, specified at most %0d",
           high, SLIDE_PASS_LIMIT));
  endtask

  task automatic lane_stream(int vs1, int vs2, int vd, int regs, bit [3:0] duty);
    stream_vs1 = vs1;
    stream_vs2 = vs2;
    stream_vd = vd;
    stream_rows = regs * NUM_ROWS;
    stream_row = 0;
    stream_duty = duty;
    stream_on = 1'b1;
    while (stream_row < stream_rows || result_tail != result_head)
      tick(1);
    stream_on = 1'b0;
    wait_until_ports_idle(4000);
  endtask

  task automatic test_chaining();
    int id;
    bit [31:0] stalls;
    bit [31:0] cycles;
    instr_t first;

    fill_all();
    write_mask(0, 5);
    wait_until_ports_idle(2000);
    tick(WRITE_SETTLE);

    // slide chained to a producer and to a reader of the old destination
    chained_run(make_instr(OP_SLIDEUP, 4, 2, 0, 1, 1, 512, 11), 1'b1, 1'b0, 1'b1);
    chained_run(make_instr(OP_SLIDEDOWN, 8, 8, 0, 0, 2, 1000, 9), 1'b1, 1'b0, 1'b1);
    chained_run(make_instr(OP_SLIDE1UP, 12, 14, 0, 1, 1, 300, 64'h1234), 1'b1, 1'b0, 1'b1);
    chained_run(make_instr(OP_SLIDE1DOWN, 16, 20, 0, 0, 2, 1024, 64'h5678), 1'b1, 1'b0, 1'b0);

    // whole-register operations: nothing may be read or written before the counts cover the group
    chained_run(make_instr(OP_GATHER_VV, 1, 2, 3, 1, 0, 256, 0), 1'b1, 1'b1, 1'b1);
    chained_run(make_instr(OP_GATHER_VX, 4, 6, 0, 0, 1, 512, 300), 1'b1, 1'b0, 1'b1);
    chained_run(make_instr(OP_COMPRESS, 8, 12, 7, 1, 2, 1000, 0), 1'b1, 1'b1, 1'b1);
    chained_run(make_instr(OP_REVERSE, 16, 24, 0, 1, 3, 2048, 0), 1'b1, 1'b0, 1'b1);

    // A reverse whose group is four times its vl, so v4 is produced before v5 to v7. Either count
    // covers the group last.
    chain_first = 1;
    chained_run(make_instr(OP_REVERSE, 8, 4, 0, 1, 2, 256, 0), 1'b1, 1'b0, 1'b1);
    chain_first = 2;
    chained_run(make_instr(OP_REVERSE, 8, 4, 0, 1, 2, 256, 0), 1'b1, 1'b0, 1'b1);
    chain_first = 0;

    // earlier outside writers of the destination, slower than the slide
    outside_writer_first(make_instr(OP_SLIDEDOWN, 4, 8, 0, 1, 0, 256, 3));
    outside_writer_first(make_instr(OP_SLIDEDOWN, 4, 8, 0, 1, 0, 8, 3));
    outside_writer_first(make_instr(OP_SLIDEUP, 4, 8, 0, 1, 0, 256, 19));

    // slide pipeline seen at the ports
    slide_pass_latency();

    // write after write: a gather then a slide to the same destination
    write_indices(24, 0, 2);
    wait_until_ports_idle(2000);
    tick(WRITE_SETTLE);
    issue(make_instr(OP_GATHER_VV, 8, 16, 24, 1, 0, 256, 0));
    issue(make_instr(OP_SLIDEDOWN, 8, 12, 0, 1, 0, 256, 1));
    wait_idle();
    check_group(8, 1);
    write_indices(24, 2, 2);
    wait_until_ports_idle(4000);
    tick(WRITE_SETTLE);
    issue(make_instr(OP_GATHER_VV, 8, 16, 24, 1, 2, 1024, 0));
    issue(make_instr(OP_SLIDEDOWN, 8, 12, 0, 1, 2, 1024, 1));
    wait_idle();
    check_group(8, 4);

    // write after read: a later writer of the gather's source
    write_indices(24, 0, 0);
    wait_until_ports_idle(2000);
    tick(WRITE_SETTLE);
    issue(make_instr(OP_GATHER_VV, 8, 16, 24, 1, 0, 256, 0));
    issue(make_instr(OP_SLIDEUP, 16, 20, 0, 1, 0, 256, 3));
    issue(make_instr(OP_COMPRESS, 24, 21, 22, 1, 0, 256, 0));
    wait_idle();
    check_all();

    // aligned groups at LMUL 8 and 4 stream without bank stalls
    clear_counters();
    lane_stream(0, 8, 16, 8, 4'b1111);
    tick(8);
    ahb_read(REG_STALLS, stalls);
    $display("FIGURE lmul8_stream_stall_cycles %0d", stalls);
    if (stalls != 0)
      fail("bank", $sformatf("LMUL 8 stream on v0, v8, v16: %0d stall cycles, expected 0", stalls));
    clear_counters();
    lane_stream(0, 4, 8, 4, 4'b1111);
    tick(8);
    ahb_read(REG_STALLS, stalls);
    $display("FIGURE lmul4_stream_stall_cycles %0d", stalls);
    if (stalls != 0)
      fail("bank", $sformatf("LMUL 4 stream on v0, v4, v8: %0d stall cycles, expected 0", stalls));

    // a slide whose source and destination fall in one bank class
    tick(WRITE_SETTLE);
    clear_counters();
    first = make_instr(OP_SLIDEUP, 28, 0, 0, 1, 2, 1024, 8);
    issue_with(first, 1'b0, 256, 256, 256, id);
    wait_instructions_idle(4000);
    tick(8);
    ahb_read(REG_STALLS, stalls);
    $display("FIGURE same_class_slide_stall_cycles %0d", stalls);
    report_slide_rate(last_retired[id], "same_class_slide_elements_per_cycle");
    check_group(28, 4);

    model_counterexamples();
  endtask

  // Rate between the first and the last pass that a slide writes
  task automatic report_slide_rate(flight_c flight, string name);
    int first;
    int last;
    real rate;
    first = -1;
    last = -1;
    /*verilator unroll_disable*/
    for (int p = 0; p < flight.total; p++)
      if (flight.modified[p]) begin
        if (first < 0)
          first = p;
        last = p;
      end
    if (last <= first) begin
      fail("bench", {name, ": slide wrote fewer than two passes"});
      return;
    end
    rate = 8.0 * (last - first) / real'(flight.step_at[last + 1] - flight.step_at[first + 1]);
    // The rate is a FIGURE that the sign-off goals judge, so it is printed and not asserted.
    $display("FIGURE %s %0.2f", name, rate);
  endtask

  // Cases from the model checking of chaining and the scoreboard
  task automatic preload(int register);
    fill_register(register, 0);
  endtask

  task automatic settle_writes();
    wait_until_ports_idle(4000);
    tick(WRITE_SETTLE);
  endtask

  task automatic model_counterexamples();
    int id;
    int other;
    int written;
    bit [63:0] old [];
    bit [9:0] address;
    int tags [$];
    longint unsigned done_edge;

    // gather then slide on one destination
    /*verilator unroll_disable*/
    for (int r = 0; r < NUM_REGS; r++)
      preload(r);
    /*verilator unroll_disable*/
    for (int e = 0; e < REG_ELEMS; e++)
      write_group_element(24, e, 64'(255 - e));
    settle_writes();
    issue_with(make_instr(OP_GATHER_VV, 8, 16, 24, 1, 0, 256, 0), 1'b1, 256, 256, 256, id);
    issue_with(make_instr(OP_SLIDEDOWN, 8, 12, 0, 1, 0, 256, 1), 1'b1, 256, 256, 256, other);
    while (inflight[id] != null || id_busy[id]) begin
      if (seq_vd_written_o[9 * other +: 9] != 0)
        fail("seq_vd_written_o", $sformatf("slide id %0d reports %0d passes before the gather's seq_done_o",
             other, seq_vd_written_o[9 * other +: 9]));
      tick(1);
    end
    if (seq_vd_written_o[9 * other +: 9] != 0 || inflight[other] == null)
      fail("seq_done_o", "slide on the gather's destination completed or wrote in the gather's completion cycle");
    wait_idle();
    check_group(8, 1);

    // gather then a writer of its source; v16 must not change before the gather completes
    old = new[REG_ELEMS];
    /*verilator unroll_disable*/
    for (int e = 0; e < REG_ELEMS; e++)
      old[e] = model.group_get(16, e);
    issue_with(make_instr(OP_GATHER_VV, 8, 16, 24, 1, 0, 256, 0), 1'b1, 256, 256, 256, id);
    issue_with(make_instr(OP_SLIDEDOWN, 16, 4, 0, 1, 0, 256, 1), 1'b1, 256, 256, 256, other);
    tags.delete();
    while (inflight[id] != null) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++) begin
        push_read(t, CH_RD0, word_address(16, (cycle * 2) % NUM_ROWS), MODE_NONE, 0, read_tag_next);
        tags.push_back(read_tag_next++);
        push_read(t, CH_RD1, word_address(16, (cycle * 2 + 1) % NUM_ROWS), MODE_NONE, 0, read_tag_next);
        tags.push_back(read_tag_next++);
      end
      tick(1);
    end
    done_edge = last_retired[id].done_at;
    wait_idle();
    /*verilator unroll_disable*/
    foreach (tags[k])
      if (read_accepted.exists(tags[k]) && read_accepted[tags[k]] < done_edge
          && read_result[tags[k]] !== old[read_element[tags[k]]])
        fail("ex_rd0_rsp_data_o", $sformatf("v16 element %0d changed to %h before the gather's seq_done_o",
             read_element[tags[k]], read_result[tags[k]]));
    check_group(8, 1);
    check_group(16, 1);

    // id reuse: the written count is 0 from the cycle after seq_done_o
    issue_with(make_instr(OP_SLIDEDOWN, 2, 3, 0, 1, 0, 256, 1), 1'b1, 256, 256, 256, id);
    while (inflight[id] != null)
      tick(1);
    issue_with(make_instr(OP_SLIDEUP, 5, 6, 0, 1, 0, 256, 1), 1'b0, 256, 256, 0, other);
    old = new[REG_ELEMS];
    /*verilator unroll_disable*/
    for (int e = 0; e < REG_ELEMS; e++)
      old[e] = model.group_get(5, e);
    /*verilator unroll_disable*/
    for (int k = 0; k < 40; k++) begin
      if (seq_vd_written_o[9 * other +: 9] != 0)
        fail("seq_vd_written_o", $sformatf("reused id %0d reads %0d with its destination not consumed",
             other, seq_vd_written_o[9 * other +: 9]));
      tick(1);
    end
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      for (int w = 0; w < rows; w++)
        push_read(t, w % 2 ? CH_RD1 : CH_RD0, word_address(5, w), MODE_VALUE, old[w * NUM_TILES + t], -1);
    wait_until_ports_idle(400);
    watermark_consumed[other] = 9'd256;
    wait_idle();
    check_group(5, 1);

    // outside reader of a slide destination
    old = new[REG_ELEMS];
    /*verilator unroll_disable*/
    for (int e = 0; e < REG_ELEMS; e++)
      old[e] = model.group_get(8, e);
    issue_with(make_instr(OP_SLIDEDOWN, 8, 12, 0, 1, 0, 256, 1), 1'b1, 256, 256, 0, id);
    /*verilator unroll_disable*/
    for (int k = 0; k < 20; k++) begin
      if (seq_vd_written_o[9 * id +: 9] != 0)
        fail("seq_vd_written_o", "slide reports passes with its destination not consumed");
      tick(1);
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_ROWS; c++) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++)
        push_read(t, CH_RD0, word_address(8, c), MODE_VALUE, old[c * NUM_TILES + t], -1);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        written = seq_vd_written_o[9 * id +: 9];
        if (written > (c == 0 ? 0 : c - 1))
          fail("seq_vd_written_o", $sformatf("slide reports %0d passes with its destination consumed to %0d", written, c));
        tick(1);
      end
      watermark_consumed[id] = 9'(c + 1);
    end
    wait_idle();

    // outside reader of a slideup destination
    issue_with(make_instr(OP_SLIDEUP, 8, 12, 0, 1, 0, 256, 1), 1'b1, 256, 256, 1, id);
    address = word_address(8, 1);
    old = new[1];
    old[0] = model.read_word(0, address);
    /*verilator unroll_disable*/
    for (int k = 0; k < 40; k++) begin
      if (seq_vd_written_o[9 * id +: 9] != 0)
        fail("seq_vd_written_o", "slideup reports a pass with only destination pass 0 consumed");
      tick(1);
    end
    push_read(0, CH_RD0, address, MODE_VALUE, old[0], -1);
    wait_until_ports_idle(100);
    watermark_consumed[id] = 9'd256;
    wait_idle();

    // reverse reports at completion, then a slide reads its result
    issue(make_instr(OP_REVERSE, 4, 12, 0, 1, 0, 256, 0));
    issue(make_instr(OP_SLIDEDOWN, 5, 4, 0, 1, 0, 256, 1));
    wait_idle();

    // permute reads under bank conflicts from both lane read ports
    issue(make_instr(OP_SLIDEDOWN, 9, 8, 0, 1, 0, 256, 1));
    issue(make_instr(OP_SLIDEUP, 8, 10, 0, 1, 0, 256, 1));
    /*verilator unroll_disable*/
    for (int k = 0; k < 64; k++) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++) begin
        push_read(t, CH_RD0, word_address(0, (k % NUM_ROWS + 2) % NUM_ROWS), MODE_MODEL, 0, -1);
        push_read(t, CH_RD1, word_address(0, (k % NUM_ROWS + 2) % NUM_ROWS), MODE_MODEL, 0, -1);
      end
      tick(1);
    end
    wait_idle();

    // outside writer before a block writer, ordered by the consumed count
    /*verilator unroll_disable*/
    for (int e = 0; e < REG_ELEMS; e++)
      model.group_set(8, e, 64'hC0DE_0000_0000_0000 | 64'(e));
    issue_with(make_instr(OP_SLIDEDOWN, 8, 12, 0, 1, 0, 256, 1), 1'b1, 256, 256, 0, id);
    /*verilator unroll_disable*/
    for (int c = 0; c < NUM_ROWS; c++) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++)
        push_write(t, CH_WR, word_address(8, c), 64'hC0DE_0000_0000_0000 | 64'(c * NUM_TILES + t), 1'b0);
      while (write_queue_busy(CH_WR))
        tick(1);
      tick(1);
      watermark_consumed[id] = 9'(c + 1);
    end
    wait_idle();
    check_all();
  endtask


  // ORDERING
  // Lane reads of other words of bank 1 on ex_rd0, one a cycle from the next handshake on, in every tile
  task automatic hold_bank_one(int cycles);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      for (int k = 0; k < cycles; k++)
        push_read(t, CH_RD0, word_address(0, 1 + 4 * (k % 8)), MODE_MODEL, 0, -1);
  endtask

  // Two writes to v4 rows r (bank 1) and r + 1 (bank 2) in cycles 0 and 1, the first held off by the
  // lane reads, and a read of row r + 1 in cycle 2, which must return the second write.
  task automatic order_trace(int write_channel, int read_channel, int row);
    bit [63:0] loaded [8];
    hold_bank_one(8);
    tick(1);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      loaded[t] = random64();
      push_write(t, write_channel, word_address(4, row), random64(), 1'b1);
      push_write(t, write_channel, word_address(4, row + 1), loaded[t], 1'b1);
    end
    tick(2);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      push_read(t, read_channel, word_address(4, row + 1), MODE_VALUE, loaded[t], -1);
    settle_writes();
  endtask

  // Writes to one word of bank 1 on both write ports in cycles 0 and 1, both held off
  task automatic order_write_after_write(int first_channel, int row);
    bit [63:0] younger [8];
    hold_bank_one(8);
    tick(1);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      push_write(t, first_channel, word_address(4, row), random64(), 1'b1);
    tick(1);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      younger[t] = random64();
      push_write(t, 1 - first_channel, word_address(4, row), younger[t], 1'b1);
    end
    settle_writes();
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      push_read(t, CH_RD0, word_address(4, row), MODE_VALUE, younger[t], -1);
    wait_until_ports_idle(200);
  endtask

  // A store read of a word of bank 1 in cycle 0 and a write to it in cycle 1, both held off
  task automatic order_store_before_write(int write_channel, int row);
    bit [9:0] address;
    address = word_address(4, row);
    hold_bank_one(8);
    tick(1);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      push_read(t, CH_ST, address, MODE_VALUE, model.read_word(t, address), -1);
    tick(1);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      push_write(t, write_channel, address, random64(), 1'b1);
    settle_writes();
  endtask

  // An ex_wr write and an ex_rd0 read of one word in cycle 0, which the read wins, and an ex_rd1 read
  // of it in cycle 1, which must return the write.
  task automatic order_write_behind_read(int row);
    bit [9:0] address;
    bit [63:0] written [8];
    address = word_address(4, row);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      written[t] = random64();
      push_read(t, CH_RD0, address, MODE_VALUE, model.read_word(t, address), -1);
      push_write(t, CH_WR, address, written[t], 1'b1);
    end
    tick(1);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      push_read(t, CH_RD1, address, MODE_VALUE, written[t], -1);
    settle_writes();
  endtask

  // Random traffic on every port over twelve words in banks 1 and 2, with bursts of lane reads that
  // hold one of the two banks. Every read is checked against the order of the handshakes.
  task automatic order_random(int steps);
    bit [9:0] words [12];
    int word_rows [12];
    int burst_bank;
    word_rows = '{0, 1, 4, 5, 3, 0, 7, 4, 2, 3, 6, 7};
    /*verilator unroll_disable*/
    foreach (words[k])
      words[k] = word_address(4 + k / 4, word_rows[k]);
    /*verilator unroll_disable*/
    for (int k = 0; k < steps; k++) begin
      burst_bank = (k / 64) % 2 + 1;
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++) begin
        if (k % 64 < 12)
          push_read(t, CH_RD0, word_address(0, burst_bank + 4 * random_below(8)), MODE_MODEL, 0, -1);
        else if (random_below(4) == 0)
          push_read(t, CH_RD0, words[random_below(12)], MODE_MODEL, 0, -1);
        if (random_below(4) == 0)
          push_read(t, CH_RD1, words[random_below(12)], MODE_MODEL, 0, -1);
        if (random_below(3) == 0)
          push_read(t, CH_ST, words[random_below(12)], MODE_MODEL, 0, -1);
        if (random_below(3) == 0)
          push_write(t, CH_WR, words[random_below(12)], random64(), 1'b1);
        if (random_below(3) == 0)
          push_write(t, CH_LD, words[random_below(12)], random64(), 1'b1);
      end
      tick(1);
    end
    settle_writes();
  endtask

  // ex_rd1 reads of v0 rows 0 to 12 (bank 0) take every response credit while the port's responses
  // are held, so its read of v4 row 1 (bank 2) waits. An ex_wr write of that word waits for the read,
  // and ex_rd0 reads of it wait for the write until their port is full. No requester takes bank 2
  // meanwhile, so none of this is a bank stall.
  task automatic order_hold_without_stall();
    bit [9:0] address;
    bit [31:0] stalls;
    bit filled;
    address = word_address(4, 1);
    clear_counters();
    response_held[CH_RD1] = 1'b1;
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      for (int k = 0; k < 4; k++)
        push_read(t, CH_RD1, word_address(0, 4 * k), MODE_MODEL, 0, -1);
      push_read(t, CH_RD1, address, MODE_MODEL, 0, -1);
    end
    tick(10);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      push_write(t, CH_WR, address, random64(), 1'b1);
    tick(4);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      for (int k = 0; k < 6; k++)
        push_read(t, CH_RD0, address, MODE_MODEL, 0, -1);

    filled = 1'b0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 12; k++) begin
      tick(1);
      filled |= (rd_req_valid[CH_RD0] & ~rd_req_ready[CH_RD0]) == 8'hFF;
    end
    if (!filled)
      fail("bench", "the ex_rd0 ports did not fill behind the held write, so the hold was not exercised");
    ahb_read(REG_STALLS, stalls);
    if (stalls != 0)
      fail("sts_bank_stall_o", $sformatf("STALL_CYCLES %0d while requests waited only for the word order and for credits", stalls));
    response_held[CH_RD1] = 1'b0;
    settle_writes();
  endtask

  // A vslidedown at LMUL 8 from v24 by 1016 with vl 24 reads v27 row 31 (bank 1), v28 row 0 (bank 0)
  // and v28 row 1 (bank 1). Lane reads hold bank 1 until both bank-1 reads wait in the permute read
  // entries. Each run takes three entries, so five runs place the pair at every entry.
  task automatic permute_reads_in_one_bank();
    instr_t in;
    int id;
    int seen;
    /*verilator unroll_disable*/
    for (int r = 24; r < 32; r++)
      fill_register(r, 0);
    settle_writes();
    in = make_instr(OP_SLIDEDOWN, 8, 24, 0, 1, 3, 24, 64'd1016);
    /*verilator unroll_disable*/
    for (int k = 0; k < 5; k++) begin
      hold_bank_one(40);
      issue_with(in, 1'b0, 256, 256, 256, id);
      wait_idle();
      seen = int'(last_retired[id].done_at - last_retired[id].issued);
      if (seen <= duration_limit(in))
        fail("bench", $sformatf("slide done in %0d cycles, so the lane reads did not hold its permute reads", seen));
      check_group(8, 1);
    end
  endtask

  // Four slides give each tile 15 PREADs in this order: v16 row 0 (bank 1); v26 rows 29 to 31 and
  // v27 rows 0 to 2 (banks 2, 3, 0, 2, 3, 0); the same six again; v16 rows 4 (bank 1) and 5. Lane
  // reads hold bank 1 while the first 14 fill the permute read window, so that its oldest and its
  // youngest entry wait on one bank with no entry between them on it. Each round moves the window's
  // head on by 15 entries, one place in 14, so 14 rounds put the pair at every place in the ring,
  // across its end as well. Each read must return its own word.
  task automatic permute_window_wrap();
    instr_t slides [4];
    int ids [4];
    int seen;
    int errors_before;
    fill_register(16, 0);
    fill_register(26, 0);
    fill_register(27, 0);
    settle_writes();
    slides[0] = make_instr(OP_SLIDEDOWN, 8, 16, 0, 1, 0, 8, 64'd0);
    slides[1] = make_instr(OP_SLIDEDOWN, 10, 26, 0, 1, 1, 48, 64'd232);
    slides[2] = make_instr(OP_SLIDEDOWN, 12, 26, 0, 1, 1, 48, 64'd232);
    slides[3] = make_instr(OP_SLIDEDOWN, 9, 16, 0, 1, 0, 16, 64'd32);
    /*verilator unroll_disable*/
    for (int round = 0; round < 14; round++) begin
      errors_before = errors;
      hold_bank_one(100);
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        issue_with(slides[k], 1'b0, 256, 256, 256, ids[k]);
      wait_idle();
      seen = int'(last_retired[ids[0]].done_at - last_retired[ids[0]].issued);
      $display("permute window wrap, round %0d: first slide done in %0d cycles", round, seen);
      if (seen <= 60)
        fail("bench", $sformatf("window round %0d: the first slide done in %0d cycles, so the lane reads did not hold its PREAD",
             round, seen));
      check_group(8, 6);
      if (errors != errors_before)
        break;
    end
  endtask

  // Two slides give each tile two PREADs of bank 2 in a row, v16 rows 1 and 5, while lane reads
  // hold that bank, so that two neighbouring entries wait on it together and the older must be
  // offered first. A third slide adds a read of v16 row 2 (bank 3) behind them, so each round moves
  // the window's head on by three entries and 14 rounds put the pair at every place in the ring.
  task automatic permute_pair_in_one_bank();
    instr_t slides [3];
    int ids [3];
    int seen;
    int errors_before;
    fill_register(16, 0);
    settle_writes();
    slides[0] = make_instr(OP_SLIDEDOWN, 8, 16, 0, 1, 0, 8, 64'd8);
    slides[1] = make_instr(OP_SLIDEDOWN, 9, 16, 0, 1, 0, 8, 64'd40);
    slides[2] = make_instr(OP_SLIDEDOWN, 10, 16, 0, 1, 0, 8, 64'd16);
    /*verilator unroll_disable*/
    for (int round = 0; round < 14; round++) begin
      errors_before = errors;
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++)
        for (int k = 0; k < 40; k++)
          push_read(t, CH_RD0, word_address(0, 2 + 4 * (k % 8)), MODE_MODEL, 0, -1);
      /*verilator unroll_disable*/
      for (int k = 0; k < 3; k++)
        issue_with(slides[k], 1'b0, 256, 256, 256, ids[k]);
      wait_idle();
      seen = int'(last_retired[ids[0]].done_at - last_retired[ids[0]].issued);
      if (seen <= 30)
        fail("bench", $sformatf("pair round %0d: the first slide done in %0d cycles, so the lane reads did not hold its PREAD",
             round, seen));
      check_group(8, 3);
      if (errors != errors_before)
        break;
    end
  endtask

  // ex_rd1 responses are held, so that its read of v4 row 1 (bank 2) waits for a response credit,
  // an ex_wr write of that word waits for the read, and the first PREAD of a vslidedown of v4 rows
  // 1 to 24 waits for the write. The younger PREADs fill the permute read window and the command
  // queue behind it while no request is refused a bank: STALL_CYCLES must stay 0.
  task automatic order_window_full_without_stall();
    bit [9:0] address;
    bit [31:0] stalls;
    instr_t in;
    int id;
    address = word_address(4, 1);
    fill_register(4, 0);
    fill_register(5, 0);
    fill_register(6, 0);
    fill_register(7, 0);
    settle_writes();
    clear_counters();
    response_held[CH_RD1] = 1'b1;
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      for (int k = 0; k < 4; k++)
        push_read(t, CH_RD1, word_address(0, 4 * k), MODE_MODEL, 0, -1);
      push_read(t, CH_RD1, address, MODE_MODEL, 0, -1);
    end
    tick(10);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      push_write(t, CH_WR, address, random64(), 1'b1);
    tick(4);
    in = make_instr(OP_SLIDEDOWN, 12, 4, 0, 1, 2, 192, 64'd8);
    issue_with(in, 1'b0, 256, 256, 256, id);
    tick(80);
    if (inflight[id] == null)
      fail("bench", "the slide finished while its first PREAD should wait for the held write");
    else
      inflight[id].quiet = 1'b0;   // its source word waits for a lane write, so it is not alone
    ahb_read(REG_STALLS, stalls);
    if (stalls != 0)
      fail("sts_bank_stall_o", $sformatf("STALL_CYCLES %0d while the permute read window was full behind a PREAD that waits for a write to its word",
           stalls));
    response_held[CH_RD1] = 1'b0;
    wait_idle();
    check_group(12, 4);
  endtask

  // OUT-OF-ORDER LANE WRITES
  // Reads of one word, returned once all of them have.
  task automatic wait_tags(int tags [$], int limit);
    int waited;
    bit missing;
    waited = 0;
    do begin
      missing = 1'b0;
      foreach (tags[k])
        missing |= !read_result.exists(tags[k]);
      if (missing) begin
        tick(1);
        waited++;
      end
    end while (missing && waited < limit);
    if (missing)
      fail("bench", $sformatf("reads not returned after %0d cycles", limit));
  endtask

  // ex_wr writes v4 row r (bank 1), row r + 1 (bank 2) and row r again in cycles 0 to 2 while lane
  // reads hold bank 1. The younger write to row r + 1 finds its bank free and is performed at once,
  // so an ex_rd1 read of it in cycle 3 returns as fast as a read of a free word; the first word ends
  // with its later write.
  task automatic order_lane_write_past_waiting(int row);
    bit [63:0] data [8][3];
    int tags [$];
    int reference [$];
    longint unsigned returned [2];
    hold_bank_one(12);
    tick(1);
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++) begin
        data[t][k] = random64();
        push_write(t, CH_WR, word_address(4, k == 1 ? row + 1 : row), data[t][k], 1'b1);
      end
      tick(1);
    end
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      tags.push_back(read_tag_next);
      push_read(t, CH_RD1, word_address(4, row + 1), MODE_MODEL, 0, read_tag_next++);
    end
    wait_tags(tags, 100);
    returned[0] = cycle;
    settle_writes();
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      reference.push_back(read_tag_next);
      push_read(t, CH_RD1, word_address(5, row + 1), MODE_MODEL, 0, read_tag_next++);
    end
    wait_tags(reference, 100);
    returned[1] = cycle;
    $display("ordering lane write past a waiting one: read of the younger word back %0d cycles after its handshake, a free word's %0d",
             returned[0] - read_accepted[tags[0]], returned[1] - read_accepted[reference[0]]);
    if (returned[0] - read_accepted[tags[0]] != returned[1] - read_accepted[reference[0]])
      fail("ex_rd1_rsp_valid_o", $sformatf("read of v4 row %0d waited %0d cycles more than a free word's: the younger ex_wr write was held behind the one on the busy bank",
           row + 1, (returned[0] - read_accepted[tags[0]]) - (returned[1] - read_accepted[reference[0]])));
    settle_writes();
  endtask

  // Review rows R30, R34 and R28 on v4 row r (bank 1) and row r + 1 (bank 2), every read checked
  // against the handshake order. R30: an ex_wr write and a store read of one word in one cycle, a
  // second ex_wr write of it in the next, banks free. R34: a store read of the held word, then a
  // store read of another word and a write of the first in one cycle, the younger store read served
  // first. R28: a store read waits for an ex_wr write of its word on the held bank, and a second
  // write of the word arrives as the first is granted, at several distances from the end of the hold.
  task automatic order_store_against_lane_writes(int row);
    bit [9:0] word;
    word = word_address(4, row);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      push_write(t, CH_WR, word, random64(), 1'b1);
      push_read(t, CH_ST, word, MODE_MODEL, 0, -1);
    end
    tick(1);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      push_write(t, CH_WR, word, random64(), 1'b1);
    settle_writes();
    check_group(4, 1);

    hold_bank_one(10);
    tick(1);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      push_read(t, CH_ST, word, MODE_MODEL, 0, -1);
    tick(1);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      push_read(t, CH_ST, word_address(4, row + 1), MODE_MODEL, 0, -1);
      push_write(t, CH_WR, word, random64(), 1'b1);
    end
    settle_writes();
    check_group(4, 1);

    /*verilator unroll_disable*/
    for (int distance = 0; distance < 4; distance++) begin
      hold_bank_one(8);
      tick(1);
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++)
        push_write(t, CH_WR, word, random64(), 1'b1);
      tick(1);
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++)
        push_read(t, CH_ST, word, MODE_MODEL, 0, -1);
      while (reads_waiting(CH_RD0) != 0)
        tick(1);
      tick(distance);
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++)
        push_write(t, CH_WR, word, random64(), 1'b1);
      settle_writes();
    end
    check_group(4, 1);
  endtask

  task automatic test_ordering();
    int checked_start;
    /*verilator unroll_disable*/
    for (int r = 0; r < 8; r++)
      fill_register(r, 0);
    settle_writes();

    // the failing case as found, then with the other write port and a store read
    order_trace(CH_LD, CH_RD1, 0);
    order_trace(CH_WR, CH_RD1, 4);
    order_trace(CH_LD, CH_ST, 8);

    // Both orders, because the round-robin pointer of the bank favours one of the two ports.
    order_write_after_write(CH_WR, 12);
    order_write_after_write(CH_LD, 16);
    order_store_before_write(CH_WR, 20);
    order_store_before_write(CH_LD, 24);
    order_write_behind_read(28);
    order_hold_without_stall();
    permute_reads_in_one_bank();
    permute_window_wrap();
    permute_pair_in_one_bank();
    order_window_full_without_stall();

    checked_start = reads_checked;
    order_random(1500);
    $display("random ordering traffic: %0d reads checked", reads_checked - checked_start);
    check_group(0, 8);

    order_lane_write_past_waiting(0);
    order_store_against_lane_writes(8);
    pair_streams_at_block();
    store_streams_at_block();
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++)
      store_turn_at_block(16 + 4 * k);
    check_group(0, 8);
    direct_tile_cases();
  endtask

  // ERRORS
  task automatic refuse(instr_t in, bit [3:0] cause);
    int id;
    bit [31:0] error;
    if (refusal(in) != cause)
      fail("bench", $sformatf("%s: model cause %b, case written for %b", instr_text(in), refusal(in), cause));
    issue_with(in, 1'b1, 256, 256, 256, id);
    wait_idle();
    ahb_read(REG_ERROR, error);
    if (error[3:0] !== cause || error[9:8] !== 2'(id) || error[31:10] !== 0 || error[7:4] !== 0)
      fail("ahb_hrdata_o", $sformatf("ERROR after %s: 0x%03h, expected cause %b id %0d", instr_text(in), error, cause, id));
    ahb_write(REG_ERROR, {28'h0, cause});
    ahb_read(REG_ERROR, error);
    if (error[3:0] !== 4'b0000 || error[9:8] !== 2'(id))
      fail("ahb_hrdata_o", $sformatf("ERROR after clearing: 0x%03h, expected id %0d only", error, id));
  endtask

  task automatic test_errors();
    bit [31:0] data;
    bit [31:0] count_start;
    bit [31:0] count_end;
    int resp;
    int tags [$];
    bit [31:0] bad [6];
    int refused;

    fill_all();
    write_mask(0, 5);
    write_indices(24, 0, 2);
    wait_until_ports_idle(2000);
    tick(WRITE_SETTLE);

    // refused at issue, one cause at a time
    refuse(make_instr(4'd8, 8, 16, 24, 1, 0, 10, 0), ERR_ILLEGAL);
    refuse(make_instr(4'd11, 8, 8, 8, 0, 3, 4000, 0), ERR_ILLEGAL);
    refuse(make_instr(4'd15, 0, 16, 24, 1, 0, 10, 0), ERR_ILLEGAL);
    refuse(make_instr(OP_SLIDEDOWN, 8, 16, 0, 1, 0, 257, 1), ERR_VL);
    refuse(make_instr(OP_GATHER_VX, 8, 16, 0, 1, 3, 2049, 1), ERR_VL);
    refuse(make_instr(OP_REVERSE, 8, 16, 0, 1, 1, 4095, 1), ERR_VL);
    refuse(make_instr(OP_SLIDEUP, 3, 16, 0, 1, 1, 100, 1), ERR_ALIGN);
    refuse(make_instr(OP_COMPRESS, 8, 18, 1, 1, 2, 100, 1), ERR_ALIGN);
    refuse(make_instr(OP_GATHER_VV, 8, 16, 5, 1, 1, 100, 0), ERR_ALIGN);
    refuse(make_instr(OP_SLIDEUP, 8, 8, 0, 1, 0, 256, 1), ERR_OVERLAP);
    refuse(make_instr(OP_SLIDE1UP, 8, 8, 0, 1, 1, 256, 1), ERR_OVERLAP);
    refuse(make_instr(OP_GATHER_VV, 8, 8, 24, 1, 0, 256, 0), ERR_OVERLAP);
    refuse(make_instr(OP_GATHER_VV, 8, 16, 8, 1, 0, 256, 0), ERR_OVERLAP);
    refuse(make_instr(OP_GATHER_VX, 16, 16, 0, 1, 2, 256, 3), ERR_OVERLAP);
    refuse(make_instr(OP_COMPRESS, 8, 8, 24, 1, 0, 256, 0), ERR_OVERLAP);
    refuse(make_instr(OP_COMPRESS, 8, 16, 9, 1, 1, 256, 0), ERR_OVERLAP);
    refuse(make_instr(OP_REVERSE, 8, 8, 0, 1, 0, 256, 0), ERR_OVERLAP);
    refuse(make_instr(OP_SLIDEDOWN, 0, 8, 0, 0, 0, 256, 1), ERR_OVERLAP);
    refuse(make_instr(OP_GATHER_VX, 0, 8, 0, 0, 3, 2048, 1), ERR_OVERLAP);
    refuse(make_instr(OP_SLIDEUP, 2, 5, 0, 0, 1, 600, 1), ERR_ALIGN | ERR_VL);
    refuse(make_instr(OP_REVERSE, 4, 4, 0, 0, 2, 2000, 1), ERR_VL | ERR_OVERLAP);
    refused = 21;
    expect_register(REG_REFUSED, '1, refused, "REFUSED_COUNT");

    // overlaps that are allowed
    run(make_instr(OP_SLIDEDOWN, 8, 8, 0, 1, 1, 512, 5));
    run(make_instr(OP_SLIDE1DOWN, 16, 16, 0, 0, 2, 1000, 64'h77));
    run(make_instr(OP_GATHER_VX, 4, 6, 4, 1, 1, 512, 9));
    run(make_instr(OP_COMPRESS, 20, 24, 25, 1, 2, 1024, 0));
    expect_register(REG_REFUSED, '1, refused, "REFUSED_COUNT after allowed overlaps");
    expect_register(REG_ERROR, 32'h0F, 0, "ERROR after allowed overlaps");

    // ERROR bits are cleared one by one
    refuse(make_instr(OP_SLIDEUP, 2, 5, 0, 0, 1, 600, 1), ERR_ALIGN | ERR_VL);
    refuse(make_instr(OP_REVERSE, 8, 8, 0, 1, 0, 256, 0), ERR_OVERLAP);

    // bad addresses and sizes
    bad = '{32'h30, 32'h3C, 32'h100, 32'hFFC, 32'h02, 32'h8000_0031};
    /*verilator unroll_disable*/
    foreach (bad[k]) begin
      ahb_transfer(1'b0, bad[k], 3'd2, 0, data, resp);
      if (resp != RESP_ERROR)
        fail("ahb_hresp_o", $sformatf("read of 0x%08h answered %0d, expected ERROR", bad[k], resp));
      ahb_transfer(1'b1, bad[k], 3'd2, 32'hFFFF_FFFF, data, resp);
      if (resp != RESP_ERROR)
        fail("ahb_hresp_o", $sformatf("write of 0x%08h answered %0d, expected ERROR", bad[k], resp));
    end
    /*verilator unroll_disable*/
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_transfer(1'b0, REG_CTRL, 3'(size), 0, data, resp);
      if (resp != RESP_ERROR)
        fail("ahb_hresp_o", $sformatf("read of CTRL with hsize %0d answered %0d, expected ERROR", size, resp));
      ahb_transfer(1'b1, REG_CTRL, 3'(size), 0, data, resp);
      if (resp != RESP_ERROR)
        fail("ahb_hresp_o", $sformatf("write of CTRL with hsize %0d answered %0d, expected ERROR", size, resp));
      ahb_transfer(1'b0, REG_ID, 3'(size), 0, data, resp);
      if (resp != RESP_ERROR)
        fail("ahb_hresp_o", $sformatf("read of ID with hsize %0d answered %0d, expected ERROR", size, resp));
    end
    expect_register(REG_CTRL, '1, 1, "CTRL after refused writes");
    expect_register(32'h1000, '1, {ID_VALUE[31:8], 8'(num_slots)}, "ID through address bit 12");

    // read-only registers and unused bits
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_SLIDES, 32'h1234);
    expect_register(REG_ID, '1, {ID_VALUE[31:8], 8'(num_slots)}, "ID after a write");
    expect_register(REG_STATUS, '1, 0, "STATUS after a write");
    ahb_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, '1, 0, "CTRL written with bit 0 low");
    ahb_read(REG_CYCLES, count_start);
    tick(100);
    ahb_read(REG_CYCLES, count_end);
    if (count_end != count_start)
      fail("ahb_hrdata_o", $sformatf("CYCLES moved from %0d to %0d with counting disabled", count_start, count_end));
    ahb_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, '1, 1, "CTRL written with all ones");
    ahb_read(REG_CYCLES, count_start);
    tick(100);
    ahb_read(REG_CYCLES, count_end);
    if (count_end < count_start + 100)
      fail("ahb_hrdata_o", $sformatf("CYCLES moved from %0d to %0d in more than 100 cycles", count_start, count_end));
    ahb_write(REG_CYCLES, 32'h5555);
    ahb_read(REG_REFUSED, data);
    if (data != 0)
      fail("ahb_hrdata_o", $sformatf("REFUSED_COUNT %0d after a write to CYCLES", data));
    ahb_read(REG_CYCLES, data);
    if (data > 200)
      fail("ahb_hrdata_o", $sformatf("CYCLES %0d right after a write to CYCLES", data));

    // pipelined transfers, with another slave holding the bus in wait states, and IDLE and BUSY selected
    tags.delete();
    tags.push_back(ahb_submit(1'b0, 32'h4000_0000, 3'd2, 0, 1'b1, 3));
    tags.push_back(ahb_submit(1'b0, REG_ID, 3'd2, 0, 1'b0, 0));
    tags.push_back(ahb_submit(1'b1, 32'h4000_0004, 3'd2, 0, 1'b1, 5));
    tags.push_back(ahb_submit(1'b1, REG_CTRL, 3'd2, 32'h0, 1'b0, 0));
    tags.push_back(ahb_submit(1'b0, REG_CTRL, 3'd2, 0, 1'b0, 0));
    tags.push_back(ahb_submit(1'b0, 32'h40, 3'd2, 0, 1'b0, 0));
    tags.push_back(ahb_submit(1'b0, 32'h4000_0008, 3'd2, 0, 1'b1, 2));
    tags.push_back(ahb_submit(1'b1, REG_CTRL, 3'd2, 32'h1, 1'b0, 0));
    tags.push_back(ahb_submit(1'b0, REG_ID, 3'd2, 0, 1'b0, 0));
    ahb_queue[$].trans = 2'b00;
    tags.push_back(ahb_submit(1'b0, REG_ID, 3'd2, 0, 1'b0, 0));
    ahb_queue[$].trans = 2'b01;
    tags.push_back(ahb_submit(1'b0, REG_CTRL, 3'd2, 0, 1'b0, 0));
    /*verilator unroll_disable*/
    foreach (tags[k]) begin
      ahb_wait(tags[k], data, resp);
      case (k)
        1:  if (resp != RESP_OKAY || data[31:8] != ID_VALUE[31:8])
              fail("ahb_hrdata_o", $sformatf("ID behind another slave's wait states: %0d 0x%08h", resp, data));
        4:  if (resp != RESP_OKAY || data != 0)
              fail("ahb_hrdata_o", $sformatf("CTRL read directly after its write: %0d 0x%08h, expected 0", resp, data));
        5:  if (resp != RESP_ERROR)
              fail("ahb_hresp_o", "unmapped offset 0x40 inside a pipelined sequence not answered ERROR");
        10: if (resp != RESP_OKAY || data != 1)
              fail("ahb_hrdata_o", $sformatf("CTRL after IDLE and BUSY: %0d 0x%08h, expected 1", resp, data));
        default: ;
      endcase
    end
    report_core_wait_states();
    check_all();
  endtask

  task automatic report_core_wait_states();
    bit [31:0] data;
    int tag;
    int resp;
    tick(40);
    tag = ahb_submit(1'b0, REG_STATUS, 3'd2, 0, 1'b0, 0);
    ahb_wait(tag, data, resp);
    check_wait_states(tag, REG_STATUS, 3'd2, resp);
    $display("FIGURE ahb_core_read_wait_states %0d", ahb_results[tag].wait_states);
  endtask

  // RESETS
  task automatic start_traffic();
    stream_vs1 = 8;
    stream_vs2 = 12;
    stream_vd = 16;
    stream_rows = 4 * NUM_ROWS;
    stream_row = 0;
    stream_duty = 4'b0111;
    stream_on = 1'b1;
    lsu_load_reg = 4;
    lsu_store_reg = 6;
    lsu_on = 1'b1;
    issue(make_instr(OP_SLIDEUP, 20, 24, 0, 1, 2, 1024, 5));
    issue(make_instr(OP_GATHER_VV, 28, 29, 30, 1, 0, 256, 0));
  endtask

  task automatic stop_traffic();
    stream_on = 1'b0;
    lsu_on = 1'b0;
  endtask

  // One access on every port of every tile, presented before the reset ends
  task automatic access_every_port(int register);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      push_read(t, CH_RD0, word_address(1, t), MODE_MODEL, 0, -1);
      push_read(t, CH_RD1, word_address(2, t), MODE_MODEL, 0, -1);
      push_read(t, CH_ST, word_address(3, t), MODE_MODEL, 0, -1);
      push_write(t, CH_WR, word_address(register, t), random64(), 1'b1);
      push_write(t, CH_LD, word_address(register, t + 8), random64(), 1'b1);
    end
  endtask

  task automatic core_reset_pulse(int cycles);
    rst_ni = 1'b0;
    tick(cycles);
    rst_ni = 1'b1;
  endtask

  task automatic core_reset_during_access(bit write, real offset);
    int tag;
    int resp;
    bit [31:0] data;
    real fall;
    real rise;
    real done;
    bit must_error;

    ahb_write(REG_CTRL, write ? 32'h1 : 32'h0);
    tick(10);
    tag = ahb_submit(write, REG_CTRL, 3'd2, 32'h0, 1'b0, 0);
    wait (ahb_address_tag == tag);
    #(offset);
    leave_clock_rise();
    fall = $realtime;
    rst_ni = 1'b0;
    #(9.5 * period_ns);
    access_every_port(26);
    issue(make_instr(OP_SLIDEDOWN, 27, 26, 0, 1, 0, 256, 1));
    #(1.0 * period_ns);
    leave_clock_rise();
    rise = $realtime;
    rst_ni = 1'b1;
    ahb_wait(tag, data, resp);
    done = ahb_results[tag].done_time;
    must_error = done > fall + 2.0 * FLAG_SEEN_EDGE;
    if (must_error && resp != RESP_ERROR)
      fail("ahb_hresp_o", $sformatf("core reset %0.2f ns into a %s: answered %0d while the flag was set",
           offset, direction(write), resp));
    if (!write && resp == RESP_OKAY && data != 32'h0)
      fail("ahb_hrdata_o", $sformatf("core reset %0.2f ns into a read: OKAY with 0x%08h, not the value before the reset",
           offset, data));
    wait_idle();
    expect_register(REG_CTRL, '1, 32'h1, $sformatf("CTRL after a core reset %0.2f ns into a %s (0 = performed after the reset)",
                    offset, direction(write)));
  endtask

  // rst_ni falls a little before an hclk_i edge while a core-register access waits in its data phase.
  // The access must end, with a two-cycle ERROR or with OKAY.
  task automatic core_reset_before_hclk_edge(bit write, int edges, real advance);
    int waited;
    int tag;
    int resp;
    bit [31:0] data;
    tag = ahb_submit(write, REG_CTRL, 3'd2, 32'h1, 1'b0, 0);
    waited = 0;
    while (ahb_address_tag != tag && waited < 4000) begin
      tick(1);
      waited++;
    end
    if (ahb_address_tag != tag) begin
      fail("ahb_hreadyout_o", $sformatf("no address phase for a %s after 4000 cycles", direction(write)));
      return;
    end
    #(ahb_address_time + 2.0 * (edges + 1) - advance - $realtime);
    leave_clock_rise();
    rst_ni = 1'b0;
    tick(9);
    rst_ni = 1'b1;
    ahb_wait(tag, data, resp);
    if (resp != RESP_OKAY && resp != RESP_ERROR)
      fail("ahb_hreadyout_o", $sformatf("core reset %0.2f ns before hclk_i edge %0d of a %s: no response",
           advance, edges + 1, direction(write)));
    if (!write && resp == RESP_OKAY && data != 32'h1)
      fail("ahb_hrdata_o", $sformatf("core reset %0.2f ns before hclk_i edge %0d of a read: OKAY with 0x%08h, CTRL holds 1",
           advance, edges + 1, data));
    tick(30);
  endtask

  task automatic fabric_reset_during_access(bit write, real offset);
    int tag;
    int first;
    int resp;
    bit [31:0] data;
    bit [31:0] again;
    bit [31:0] previous;

    previous = write ? 32'h1 : 32'h0;
    ahb_write(REG_CTRL, previous);
    tick(10);
    tag = ahb_submit(write, REG_CTRL, 3'd2, 32'h0, 1'b0, 0);
    wait (ahb_address_tag == tag);
    #(offset);
    hresetn_i = 1'b0;
    #17.0;
    first = ahb_submit(1'b0, REG_CTRL, 3'd2, 0, 1'b0, 0);
    hresetn_i = 1'b1;
    ahb_wait(tag, data, resp);
    if (resp == RESP_ERROR)
      fail("ahb_hresp_o", $sformatf("fabric reset %0.2f ns into a %s: ERROR", offset, direction(write)));
    if (!write && resp == RESP_OKAY && data != previous)
      fail("ahb_hrdata_o", $sformatf("fabric reset %0.2f ns into a read: 0x%08h", offset, data));
    ahb_wait(first, data, resp);
    if (ahb_results[first].address_edge == 0)
      fail("bench", "first transfer after the fabric reset has no address phase");
    if (resp != RESP_OKAY)
      fail("ahb_hresp_o", $sformatf("first transfer after a fabric reset %0.2f ns into a %s answered %0d",
           offset, direction(write), resp));
    else if (write ? (data > 1 || (ahb_results[tag].resp == RESP_OKAY && data != 0)) : data != previous)
      fail("ahb_hrdata_o", $sformatf("first read after a fabric reset %0.2f ns into a %s: CTRL 0x%08h (write answered %0d)",
           offset, direction(write), data, ahb_results[tag].resp));
    tick(60);
    ahb_read(REG_CTRL, again);
    if (again != data)
      fail("ahb_hrdata_o", $sformatf("CTRL changed from 0x%08h to 0x%08h after a fabric reset %0.2f ns into a %s",
           data, again, offset, direction(write)));
    ahb_write(REG_CTRL, 32'h1);
    expect_register(REG_CTRL, '1, 32'h1, "CTRL written after a fabric reset");
  endtask

  // An instruction whose issue handshake completes at edge a1, a2, a3 or a4 of a core reset is in
  // flight at the reset and must end without seq_done_o (interface, section Core reset). One slide
  // is presented so that its handshake falls at edge a<at> and nothing else is issued. The driver
  // leaves the slide's fields on the port after the handshake, so a handshake that the reset did
  // not cancel would be performed after the release. For twice the ready's rise plus the slide's
  // longest issue-to-done time after rst_ni rises, no seq_done_o, seq_error_o or written count may
  // appear, and SLIDE_COUNT must then read 0. A slide that would handshake at a5 meets a low ready:
  // it is held through the reset and must be performed once after it, which shows that the window
  // sees a completion.
  task automatic core_reset_at_issue(int at);
    instr_t in;
    int handshake_edge;
    int first_seen;
    bit presented;
    bit [3:0] done_seen;
    in = make_instr(OP_SLIDEDOWN, 9, 17, 0, 1, 0, 256, 5);
    wait_idle();
    presented = 1'b0;
    if (at == 1) begin
      issue(in);
      presented = 1'b1;
      tick(1);
    end
    rst_ni = 1'b0;
    handshake_edge = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k <= 10; k++) begin
      if (k == at - 2) begin
        issue(in);
        presented = 1'b1;
      end
      if (k == 10)
        break;
      tick(1);
      if (presented && handshake_edge == 0 && issue_queue.size() == 0)
        handshake_edge = k + 1;
    end
    if (at <= 4 && handshake_edge != at)
      fail("bench", $sformatf("slide meant to handshake at edge a%0d of a core reset handshook at a%0d (0: not in the reset)",
           at, handshake_edge));
    if (at == 5 && handshake_edge != 0)
      fail("seq_issue_ready_o", $sformatf("slide presented after edge a3 of a core reset handshook at a%0d", handshake_edge));
    rst_ni = 1'b1;
    first_seen = -1;
    done_seen = '0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 2 * (CORE_RELEASE_HIGH + duration_limit(in)); k++) begin
      tick(1);
      done_seen |= seq_done_o;
      if (first_seen < 0 && (seq_done_o != 0 || seq_error_o != 0 || seq_vd_written_o != 0)) begin
        first_seen = k + 1;
        if (at <= 4)
          fail("seq_done_o", $sformatf("slide handshaken at edge a%0d of a core reset: seq_done_o %b, seq_error_o %b, seq_vd_written_o 0x%09h in cycle %0d after rst_ni rose",
               at, seq_done_o, seq_error_o, seq_vd_written_o, k + 1));
      end
    end
    if (at == 5 && done_seen == 0)
      fail("seq_done_o", "slide held through a core reset not completed after the release");
    wait_idle();
    expect_register(REG_SLIDES, '1, at == 5 ? 32'h1 : 32'h0,
                    $sformatf("SLIDE_COUNT after a core reset with a slide's handshake at a%0d (a5: held)", at));
  endtask

  task automatic test_resets();
    real advances [3] = '{0.01, 0.1, 0.4};
    longint unsigned release_edge;
    bit [31:0] data;
    bit [31:0] previous;
    int resp;
    int tag;
    int id;

    fill_all();
    write_indices(30, 0, 1);
    wait_until_ports_idle(2000);
    tick(WRITE_SETTLE);

    // core reset alone in mid-traffic
    start_traffic();
    tick(150);
    rst_ni = 1'b0;
    tick(4);
    ahb_transfer(1'b0, REG_STATUS, 3'd2, 0, data, resp);
    if (resp != RESP_ERROR)
      fail("ahb_hresp_o", $sformatf("STATUS read during the core reset answered %0d, expected ERROR", resp));
    expect_register(REG_ID, '1, {ID_VALUE[31:8], 8'(num_slots)}, "ID during the core reset");
    access_every_port(26);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++)
      issue(make_instr(OP_SLIDEUP, 20 + k, 31, 0, 1, 0, 256, 64'(k)));
    tag = ahb_submit(1'b0, REG_CTRL, 3'd2, 0, 1'b0, 0);
    tick(1);
    rst_ni = 1'b1;
    release_edge = hcycle;
    ahb_wait(tag, data, resp);
    if (ahb_results[tag].address_edge <= release_edge + FLAG_RELEASE_EDGE - 1 && resp != RESP_ERROR)
      fail("ahb_hresp_o", $sformatf("CTRL read with its address phase %0d hclk_i edges after the core reset's release answered %0d, expected ERROR",
           ahb_results[tag].address_edge - release_edge + 1, resp));
    if (resp == RESP_OKAY && data != 32'h1)
      fail("ahb_hrdata_o", $sformatf("CTRL read at the core reset's release: 0x%08h", data));
    tick(40);
    stop_traffic();
    wait_idle();
    expect_register(REG_CTRL, '1, 32'h1, "CTRL after the core reset");
    expect_register(REG_ERROR, '1, 32'h0, "ERROR after the core reset");
    expect_register(REG_STATUS, '1, 32'h0, "STATUS after the core reset");
    expect_register(REG_SLIDES, '1, 32'h4, "SLIDE_COUNT after the core reset");
    expect_register(REG_GATHERS, '1, 32'h0, "GATHER_COUNT after the core reset");
    check_all();

    // fabric reset alone in mid-traffic
    ahb_read(REG_CYCLES, previous);
    start_traffic();
    tick(100);
    tag = ahb_submit(1'b0, REG_BUSY, 3'd2, 0, 1'b0, 0);
    tick(3);
    hresetn_i = 1'b0;
    tick(20);
    tag = ahb_submit(1'b0, REG_ID, 3'd2, 0, 1'b0, 0);
    hresetn_i = 1'b1;
    ahb_wait(tag, data, resp);
    if (resp != RESP_OKAY || data[31:8] != ID_VALUE[31:8])
      fail("ahb_hrdata_o", $sformatf("ID right after the fabric reset: %0d 0x%08h", resp, data));
    ahb_read(REG_CYCLES, data);
    if (data <= previous)
      fail("ahb_hrdata_o", $sformatf("CYCLES %0d after a fabric reset, %0d before: the core domain was reset", data, previous));
    stop_traffic();
    wait_idle();
    expect_register(REG_SLIDES, '1, 32'h5, "SLIDE_COUNT after the fabric reset");
    expect_register(REG_GATHERS, '1, 32'h1, "GATHER_COUNT after the fabric reset");
    check_all();

    // resets at every phase of a pending crossing
    /*verilator unroll_disable*/
    for (int k = 0; k < 40; k++) begin
      core_reset_during_access(k % 2, 0.55 * (k / 2) + 0.05);
    end
    /*verilator unroll_disable*/
    for (int edges = 0; edges < 5; edges++)
      foreach (advances[k]) begin
        core_reset_before_hclk_edge(1'b0, edges, advances[k]);
        core_reset_before_hclk_edge(1'b1, edges, advances[k]);
      end
    expect_register(REG_CTRL, '1, 32'h1, "CTRL after core resets before hclk_i edges");
    /*verilator unroll_disable*/
    for (int k = 0; k < 40; k++)
      fabric_reset_during_access(k % 2, 0.55 * (k / 2) + 0.05);

    // issue handshakes at each edge of a core reset's assertion
    /*verilator unroll_disable*/
    for (int at = 1; at <= 5; at++)
      core_reset_at_issue(at);
    check_all();
  endtask

  // PORT HOLDS AT THE BLOCK
  // Cycles in which an ex_rd0, ex_rd1, ex_wr or lsu_ld port of some tile is held (valid high, ready
  // low) while every response ready is high, from the block's ports alone, so that the count also
  // runs on the netlists. An lsu_st hold is counted apart: a store read also waits for older writes
  // of its word, which holds the port with no bank refused, so its holds are compared with
  // STALL_CYCLES only where nothing is written.
  bit              port_watch = 1'b0;
  longint unsigned port_held_at [$];
  longint unsigned store_held_at [$];
  longint unsigned response_low_cycles = 0;

  function automatic void port_watch_start();
    port_held_at.delete();
    store_held_at.delete();
    response_low_cycles = 0;
    port_watch = 1'b1;
  endfunction

  function automatic int held_between(longint unsigned times [$], longint unsigned from, longint unsigned to);
    int count;
    count = 0;
    foreach (times[k])
      count += int'(times[k] >= from && times[k] <= to);
    return count;
  endfunction

  always @(posedge clk_i) begin
    if (port_watch && rst_ni) begin
      if (!(&rd_rsp_ready[CH_RD0] && &rd_rsp_ready[CH_RD1] && &rd_rsp_ready[CH_ST]))
        response_low_cycles++;
      else if (|(rd_req_valid[CH_RD0] & ~rd_req_ready[CH_RD0]) || |(rd_req_valid[CH_RD1] & ~rd_req_ready[CH_RD1])
               || |(wr_valid[CH_WR] & ~wr_ready[CH_WR]) || |(wr_valid[CH_LD] & ~wr_ready[CH_LD]))
        port_held_at.push_back(cycle);
      else if (|(rd_req_valid[CH_ST] & ~rd_req_ready[CH_ST]))
        store_held_at.push_back(cycle);
    end
  end

  // The pair streams of the direct tile in every tile at once, through the block's ports. Nothing
  // else runs, so STALL_CYCLES, cleared before the streams and read after they have drained, must
  // equal the cycles in which some tile's port is held.
  task automatic pair_streams_at_block();
    bit [31:0] stalls;
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 2; pass++) begin
      clear_counters();
      port_watch_start();
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++)
        for (int k = 0; k < 200; k++)
          if (pass == 0) begin
            push_write(t, CH_WR, word_address(1, 1 + 4 * (k % 8)), random64(), 1'b1);
            push_write(t, CH_LD, word_address(2, 4 * (k % 8)), random64(), 1'b1);
          end else begin
            push_read(t, CH_RD0, word_address(1, 1 + 4 * (k % 8)), MODE_MODEL, 0, -1);
            push_read(t, CH_RD1, word_address(2, 4 * (k % 8)), MODE_MODEL, 0, -1);
          end
      settle_writes();
      port_watch = 1'b0;
      ahb_read(REG_STALLS, stalls);
      $display("block %s streams on bank 2 in every tile: a port of some tile held in %0d cycles, STALL_CYCLES %0d",
               pass == 0 ? "ex_wr and lsu_ld" : "ex_rd0 and ex_rd1", port_held_at.size(), stalls);
      if (port_held_at.size() == 0)
        fail("bench", "block pair streams: no port was held, so STALL_CYCLES was not exercised");
      if (response_low_cycles != 0 || store_held_at.size() != 0)
        fail("bench", $sformatf("block pair streams: %0d cycles with a response ready low, %0d with lsu_st held",
             response_low_cycles, store_held_at.size()));
      if (stalls != port_held_at.size())
        fail("STALL_CYCLES", $sformatf("%s streams on bank 2 in every tile: STALL_CYCLES %0d, a port held in %0d cycles",
             pass == 0 ? "ex_wr and lsu_ld" : "ex_rd0 and ex_rd1", stalls, port_held_at.size()));
    end
  endtask

  // STORE STREAMS AT THE BLOCK
  // Every tile takes 400 store reads of v2, one a cycle over banks 0 to 3, while its lane read ports
  // get reads of v3 in about 15% of the cycles, every response ready and nothing written. A lane
  // read takes its bank ahead of a store read, and a store read that loses it holds the store port
  // once it is the oldest entry and late. STALL_CYCLES, cleared before the streams and read after
  // they have drained, must equal the cycles in which some tile's lsu_st port is held.
  task automatic store_streams_at_block();
    bit [31:0] stalls;
    int lane_reads;
    clear_counters();
    port_watch_start();
    lane_reads = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 400; k++) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++) begin
        push_read(t, CH_ST, word_address(2, k % NUM_ROWS), MODE_MODEL, 0, -1);
        if (random_below(100) < 15) begin
          push_read(t, random_below(2) == 0 ? CH_RD0 : CH_RD1, word_address(3, random_below(NUM_ROWS)), MODE_MODEL, 0, -1);
          lane_reads++;
        end
      end
      tick(1);
    end
    wait_until_ports_idle(2000);
    tick(8);
    port_watch = 1'b0;
    ahb_read(REG_STALLS, stalls);
    $display("block store streams with lane reads in %0d of %0d tile-cycles: lsu_st of some tile held in %0d cycles, STALL_CYCLES %0d",
             lane_reads, 400 * tiles, store_held_at.size(), stalls);
    if (store_held_at.size() == 0)
      fail("bench", "block store streams: no store port was held, so STALL_CYCLES was not exercised");
    if (response_low_cycles != 0 || port_held_at.size() != 0)
      fail("bench", $sformatf("block store streams: %0d cycles with a response ready low, %0d with a lane or load port held",
           response_low_cycles, port_held_at.size()));
    if (stalls != store_held_at.size())
      fail("STALL_CYCLES", $sformatf("store streams with lane reads in every tile: STALL_CYCLES %0d, lsu_st of some tile held in %0d cycles",
           stalls, store_held_at.size()));
  endtask

  // STORE READ AFTER A PREAD'S TURN AT THE BLOCK
  // Tile 0 only, once for each bank k, with the slides' source register r whose row 0 lies in bank
  // k. A lone store read of row 8 of r (bank k) leaves the bank's pointer with the permute read.
  // ex_rd0 reads then hold bank k until cycle x - 1 and ex_rd1 reads hold the bank j of row 1 until
  // y - 1, x + 16 when the ports take one read a cycle. Two slides of vl 8 give tile 0 PREADs of
  // row 1 (A, bank j) and row 0 (B, bank k) in that order, and a store read of row 12 (bank k) is
  // taken during the hold. A is the oldest entry and waits for bank j, so B is not kept on bank k
  // and its tie with the store read goes by the pointer. B is performed in x and the store read in
  // x + 1, so the store response must come in x + 4.
  task automatic store_turn_at_block(int register);
    instr_t slides [2];
    int ids [2];
    int hold_tags [2][$];
    int tags [$];
    int store_tag;
    int bank;
    int other_bank;
    longint unsigned first [2];
    longint unsigned last [2];
    longint unsigned free_at;
    longint unsigned other_free_at;
    longint unsigned taken;
    longint seen;
    string label;
    bank = direct_bank(register, 0);
    other_bank = direct_bank(register, 1);
    label = $sformatf("store read after a PREAD's turn on bank %0d of tile 0 (v%0d)", bank, register);
    slides[0] = make_instr(OP_SLIDEDOWN, 8, register, 0, 1, 0, 8, 64'd8);
    slides[1] = make_instr(OP_SLIDEDOWN, 9, register, 0, 1, 0, 8, 64'd0);
    fill_register(register, 0);
    settle_writes();

    // pointer of the bank to the permute read
    tags.push_back(read_tag_next);
    push_read(0, CH_ST, word_address(register, 8), MODE_MODEL, 0, read_tag_next++);
    wait_tags(tags, 100);
    tick(4);

    // hold both banks, then the slides and the store read
    /*verilator unroll_disable*/
    for (int k = 0; k < 56; k++) begin
      if (k < 40) begin
        hold_tags[0].push_back(read_tag_next);
        push_read(0, CH_RD0, direct_hold_word(bank, k), MODE_MODEL, 0, read_tag_next++);
      end
      hold_tags[1].push_back(read_tag_next);
      push_read(0, CH_RD1, direct_hold_word(other_bank, k), MODE_MODEL, 0, read_tag_next++);
    end
    tick(2);
    /*verilator unroll_disable*/
    foreach (slides[k])
      issue_with(slides[k], 1'b0, 256, 256, 256, ids[k]);
    store_tag = read_tag_next;
    push_read(0, CH_ST, word_address(register, 12), MODE_MODEL, 0, read_tag_next++);
    wait_idle();

    if (!read_valid_at.exists(store_tag) || last_retired[ids[0]] == null || last_retired[ids[1]] == null) begin
      fail("bench", $sformatf("block, %s: the store read or a slide did not complete", label));
      return;
    end
    /*verilator unroll_disable*/
    foreach (hold_tags[p]) begin
      first[p] = read_accepted[hold_tags[p][0]];
      last[p] = read_accepted[hold_tags[p][hold_tags[p].size() - 1]];
    end
    free_at = last[0] + 2;
    other_free_at = last[1] + 2;
    taken = read_accepted[store_tag];
    if (last[0] != first[0] + 39 || last[1] != first[1] + 55 || other_free_at < free_at + 5
        || last_retired[ids[0]].issued < first[0] || last_retired[ids[0]].issued < first[1]
        || taken < first[0] || taken + 2 > free_at || last_retired[ids[0]].done_at <= other_free_at) begin
      fail("bench", $sformatf("block, %s: lane reads over %0d and %0d cycles, bank %0d free from x + %0d, slides issued %0d cycles before x, store read taken %0d cycles before x, A's slide done %0d cycles after y, so the case proves nothing",
           label, last[0] - first[0] + 1, last[1] - first[1] + 1, other_bank, longint'(other_free_at) - longint'(free_at),
           longint'(free_at) - longint'(last_retired[ids[0]].issued), longint'(free_at) - longint'(taken),
           longint'(last_retired[ids[0]].done_at) - longint'(other_free_at)));
      return;
    end

    seen = longint'(read_valid_at[store_tag]) - longint'(free_at);
    $display("block %s: bank %0d free from x + %0d (y), store read taken in x - %0d, its response in x + %0d",
             label, other_bank, other_free_at - free_at, free_at - taken, seen);
    if (seen != 4)
      fail("lsu_st_rsp_valid_o", $sformatf("tile 0, %s: store response for v%0d row 12 in cycle x + %0d, expected x + 4 for the read performed in x + 1, after the PREAD of row 0 has won the tie in x",
           label, register, seen));
    check_group(8, 2);
  endtask

  // WORKLOAD
  // The independent stall count of tb/vperm_stall_count.sv reads these. It binds into the tiles, so
  // only the own check that compiles it in (make stall-count) has it.
  bit        stall_count_bound = 1'b0;
  bit        stall_register_valid = 1'b0;
  bit [31:0] stall_register_cycles;
  bit [31:0] stall_register_stalls;

  int stream_lmul;
  int stream_pool [4];
  int permute_registers [$];
  int previous_vd;

  // Stream pool: four groups aligned to the stream's LMUL (4 for an odd seed, 2 for an even one),
  // not containing v0, drawn without replacement. Permute registers are all others except v0.
  function automatic void draw_pool();
    int candidates [$];
    int pick;
    bit in_pool;
    stream_lmul = (seed % 2 != 0) ? 4 : 2;
    /*verilator unroll_disable*/
    for (int g = stream_lmul; g < NUM_REGS; g += stream_lmul)
      candidates.push_back(g);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      pick = random_below(candidates.size());
      stream_pool[k] = candidates[pick];
      candidates.delete(pick);
    end
    permute_registers.delete();
    /*verilator unroll_disable*/
    for (int r = 1; r < NUM_REGS; r++) begin
      in_pool = 1'b0;
      /*verilator unroll_disable*/
      foreach (stream_pool[k])
        if (r >= stream_pool[k] && r < stream_pool[k] + stream_lmul)
          in_pool = 1'b1;
      if (!in_pool)
        permute_registers.push_back(r);
    end
  endfunction

  // Each stream instruction takes three different pool groups; the fourth takes the loads.
  function automatic void draw_stream_instruction();
    int order [4];
    int pick;
    int swap;
    order = '{0, 1, 2, 3};
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      pick = k + random_below(4 - k);
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end
    stream_vs1 = stream_pool[order[0]];
    stream_vs2 = stream_pool[order[1]];
    stream_vd = stream_pool[order[2]];
    lsu_load_reg = stream_pool[order[3]];
    lsu_store_reg = previous_vd;
    lsu_regs = stream_lmul;
    lsu_row = 0;
    lsu_store_row = 0;
    previous_vd = stream_vd;
    stream_rows = stream_lmul * NUM_ROWS;
    stream_row = 0;
  endfunction

  function automatic instr_t draw_permute(int kind);
    int picks [3];
    int candidates [$];
    int pick;
    candidates = permute_registers;
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      pick = random_below(candidates.size());
      picks[k] = candidates[pick];
      candidates.delete(pick);
    end
    case (kind)
      0: return make_instr(OP_SLIDEDOWN, picks[0], picks[1], 0, 1, 0, 256, 64'(1 + random_below(255)));
      1: return make_instr(OP_GATHER_VV, picks[0], picks[1], picks[2], 1, 0, 256, 0);
      default: return make_instr(OP_COMPRESS, picks[0], picks[1], picks[2], 1, 0, 256, 0);
    endcase
  endfunction

  // Gather indices 0 to 255 in every element, except elements 0 to 3, whose 256 bits are a compress mask.
  task automatic load_permute_registers();
    /*verilator unroll_disable*/
    foreach (permute_registers[k])
      for (int e = 0; e < REG_ELEMS; e++)
        write_group_element(permute_registers[k], e, (e < 4) ? random64() : 64'(random_below(256)));
    wait_until_ports_idle(4000);
    tick(WRITE_SETTLE);
  endtask

  // Bank accesses a tile makes for one LMUL 1 permute instruction
  function automatic int permute_cost(instr_t in);
    int written;
    written = (model.elements_written(in) + NUM_TILES - 1) / NUM_TILES;
    case (in.op)
      OP_GATHER_VV: return NUM_ROWS + 2 * NUM_ROWS + written;
      OP_GATHER_VX: return 2 * NUM_ROWS + written;
      OP_COMPRESS:  return 1 + NUM_ROWS + written;
      default:      return (in.vm ? 0 : 1) + crossbar_passes(in) + written;
    endcase
  endfunction

  task automatic test_workload();
    instr_t in;
    int id;
    int first;
    int second;
    real rate;
    real permute_accesses;
    longint unsigned start_accesses [8][5];
    longint unsigned phase_cycles;
    longint unsigned started;
    longint unsigned next_permute;
    bit [31:0] cycles;
    bit [31:0] stalls;
    int kind;
    string pool;
    longint unsigned window_start;
    longint unsigned window_end;
    int held;

    fill_all();
    write_mask(24, 5);
    wait_until_ports_idle(2000);
    tick(WRITE_SETTLE);

    // long slide with the banks free
    in = make_instr(OP_SLIDEDOWN, 16, 8, 0, 1, 3, 2048, 11);
    issue_with(in, 1'b1, 256, 256, 256, id);
    wait_idle();
    report_slide_rate(last_retired[id], "slide_elements_per_cycle");

    // long and short compress, half the mask bits set
    issue_with(make_instr(OP_COMPRESS, 8, 16, 24, 1, 3, 2048, 0), 1'b1, 256, 256, 256, id);
    wait_idle();
    first = int'(last_retired[id].done_at - last_retired[id].issued);
    issue_with(make_instr(OP_COMPRESS, 8, 16, 24, 1, 3, 8, 0), 1'b1, 256, 256, 256, id);
    wait_idle();
    second = int'(last_retired[id].done_at - last_retired[id].issued);
    if (first <= second)
      fail("seq_done_o", $sformatf("compress of 2048 elements in %0d cycles, of 8 in %0d", first, second));
    else begin
      rate = real'(2048 - 8) / real'(first - second);
      $display("FIGURE compress_elements_per_cycle %0.2f", rate);
    end

    // uncontended reads, one at a time, on both lane read ports of every tile and all four banks
    probe_latency_max = 0;
    probe_latency_min = 1000;
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++)
      for (int t = 0; t < tiles; t++) begin
        push_probe(t, (k % 2 == 0) ? CH_RD0 : CH_RD1, word_address((k * 7) % NUM_REGS, (k + t) % NUM_ROWS));
        tick(6);
      end
    wait_until_ports_idle(1000);
    $display("FIGURE read_latency_cycles %0d", probe_latency_max);
    if (probes_seen != 16 * NUM_TILES)
      fail("bench", $sformatf("%0d of %0d lane read probes returned", probes_seen, 16 * NUM_TILES));
    if (probe_latency_max != READ_LATENCY || probe_latency_min != READ_LATENCY)
      fail("ex_rd0_rsp_valid_o", $sformatf("uncontended read latency %0d to %0d cycles, specified %0d",
           probe_latency_min, probe_latency_max, READ_LATENCY));

    // uncontended store reads, one at a time
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      for (int t = 0; t < tiles; t++) begin
        push_probe(t, CH_ST, word_address((k * 5 + 3) % NUM_REGS, (k + 2 * t) % NUM_ROWS));
        tick(7);
      end
    wait_until_ports_idle(1000);
    $display("store read latency %0d to %0d cycles over %0d reads", store_latency_min, store_latency_max, stores_seen);
    if (stores_seen != 8 * NUM_TILES)
      fail("bench", $sformatf("%0d of %0d store read probes returned", stores_seen, 8 * NUM_TILES));
    if (store_latency_max != STORE_READ_LATENCY || store_latency_min != STORE_READ_LATENCY)
      fail("lsu_st_rsp_valid_o", $sformatf("uncontended store read latency %0d to %0d cycles, specified %0d",
           store_latency_min, store_latency_max, STORE_READ_LATENCY));

    // sustained workload
    draw_pool();
    pool = "";
    /*verilator unroll_disable*/
    foreach (stream_pool[k])
      pool = {pool, $sformatf(" v%0d", stream_pool[k])};
    $display("workload seed %0d: stream LMUL %0d, pool%s", seed, stream_lmul, pool);
    load_permute_registers();
    previous_vd = stream_pool[3];
    draw_stream_instruction();
    stream_duty = 4'b0111;
    clear_counters();
    window_start = cycle;
    port_watch_start();
    /*verilator unroll_disable*/
    foreach (accesses[t, c])
      start_accesses[t][c] = accesses[t][c];
    started = cycle;
    next_permute = cycle;
    kind = 0;
    permute_accesses = 0.0;
    stream_on = 1'b1;
    lsu_on = 1'b1;
    $display("workload stream v%0d * v%0d -> v%0d, loads v%0d, stores v%0d", stream_vs1, stream_vs2, stream_vd,
             lsu_load_reg, lsu_store_reg);
    while (cycle < started + SUSTAINED_CYCLES) begin
      if (stream_row >= stream_rows) begin
        draw_stream_instruction();
        $display("workload stream v%0d * v%0d -> v%0d, loads v%0d, stores v%0d", stream_vs1, stream_vs2, stream_vd,
                 lsu_load_reg, lsu_store_reg);
      end
      if (cycle >= next_permute) begin
        in = draw_permute(kind);
        kind = (kind + 1) % 3;
        permute_accesses += permute_cost(in);
        issue_with(in, 1'b0, 256, 256, 256, id);
        $display("workload permute at cycle %0d: %s", cycle - started, instr_text(in));
        next_permute += 116;
      end
      tick(1);
    end
    stream_on = 1'b0;
    lsu_on = 1'b0;
    window_end = cycle;
    ahb_write(REG_CTRL, 32'h0);
    phase_cycles = cycle - started;
    ahb_read(REG_CYCLES, cycles);
    ahb_read(REG_STALLS, stalls);
    port_watch = 1'b0;

    // STALL_CYCLES counts a stall four cycles after it, from the clear, which is done when the write
    // to CYCLES ends, until the write of 0 to CTRL, which starts later. Only port holds whose count
    // falls surely inside that window are taken, so the count below is a floor of what STALL_CYCLES
    // must include.
    held = held_between(port_held_at, window_start, window_end - 4 - 1);
    $display("workload: ex_rd0, ex_rd1, ex_wr or lsu_ld of some tile held in %0d cycles of the counted window, STALL_CYCLES %0d; lsu_st alone held in %0d (not judged), a response ready low in %0d",
             held, stalls, held_between(store_held_at, window_start, window_end - 4 - 1), response_low_cycles);
    if (int'(stalls) < held)
      fail("STALL_CYCLES", $sformatf("%0d over the sustained phase, fewer than the %0d cycles in which a lane or load port of some tile was held",
           stalls, held));
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      $display("workload tile %0d demand %0.2f accesses a cycle: lane %0.2f, load/store %0.2f, permute %0.2f (estimated from the instructions)",
               t, (real'(accesses[t][0] + accesses[t][1] + accesses[t][3] - start_accesses[t][0] - start_accesses[t][1] - start_accesses[t][3])
                   + real'(accesses[t][2] + accesses[t][4] - start_accesses[t][2] - start_accesses[t][4]) + permute_accesses) / real'(phase_cycles),
               real'(accesses[t][0] + accesses[t][1] + accesses[t][3] - start_accesses[t][0] - start_accesses[t][1] - start_accesses[t][3]) / real'(phase_cycles),
               real'(accesses[t][2] + accesses[t][4] - start_accesses[t][2] - start_accesses[t][4]) / real'(phase_cycles),
               permute_accesses / real'(phase_cycles));
    $display("workload CYCLES %0d STALL_CYCLES %0d over %0d cycles", cycles, stalls, phase_cycles);
    stall_register_cycles = cycles;
    stall_register_stalls = stalls;
    stall_register_valid = 1'b1;
    tick(1);
    if (!stall_count_bound)
      $display("independent stall count: not in this build, which leaves the tiles unprobed (make stall-count runs it)");
    if (cycles < phase_cycles)
      fail("ahb_hrdata_o", $sformatf("CYCLES %0d over a phase of %0d cycles", cycles, phase_cycles));
    $display("FIGURE bank_stall_pct %0.2f", 100.0 * real'(stalls) / real'(cycles));
    ahb_write(REG_CTRL, 32'h1);
    wait_idle();
    check_all();
  endtask

  // HAZARDS
  // Reads whose results are judged at the end of a case, so that a case prints a few lines and a count
  int        hazard_tags [$];
  int        hazard_tiles [$];
  int        hazard_channels [$];
  bit [9:0]  hazard_addresses [$];
  bit [63:0] hazard_expected [$];

  function automatic int hazard_read(int tile, int channel, bit [9:0] address, bit [63:0] expected);
    int tag;
    tag = read_tag_next++;
    hazard_tags.push_back(tag);
    hazard_tiles.push_back(tile);
    hazard_channels.push_back(channel);
    hazard_addresses.push_back(address);
    hazard_expected.push_back(expected);
    push_read(tile, channel, address, MODE_NONE, 0, tag);
    return tag;
  endfunction

  function automatic void hazard_judge(string label);
    int misses;
    int tag;
    bit [9:0] address;
    misses = 0;
    /*verilator unroll_disable*/
    foreach (hazard_tags[k]) begin
      tag = hazard_tags[k];
      address = hazard_addresses[k];
      if (!read_result.exists(tag)) begin
        fail("bench", $sformatf("%s: read of tile %0d v%0d row %0d not returned", label, hazard_tiles[k],
             address[9:5], address[4:0]));
        continue;
      end
      if (read_result[tag] !== hazard_expected[k]) begin
        misses++;
        if (misses <= 4)
          fail(channel_name(0, hazard_channels[k]), $sformatf("%s: tile %0d v%0d row %0d (read accepted in cycle %0d): expected %h, seen %h",
               label, hazard_tiles[k], address[9:5], address[4:0], read_accepted[tag], hazard_expected[k], read_result[tag]));
      end
    end
    if (misses > 4)
      fail("hazards", $sformatf("%s: %0d further reads differ", label, misses - 4));
    $display("hazards %s: %0d of %0d reads differ", label, misses, hazard_tags.size());
    hazard_tags.delete();
    hazard_tiles.delete();
    hazard_channels.delete();
    hazard_addresses.delete();
    hazard_expected.delete();
  endfunction

  function automatic void hazard_read_group(int register);
    bit [9:0] address;
    /*verilator unroll_disable*/
    for (int w = 0; w < rows; w++)
      for (int t = 0; t < tiles; t++) begin
        address = word_address(register, w);
        void'(hazard_read(t, w % 2 == 0 ? CH_RD0 : CH_RD1, address, model.read_word(t, address)));
      end
  endfunction

  task automatic wait_written(int id, int count);
    int waited;
    waited = 0;
    while (seq_vd_written_o[9 * id +: 9] < count && waited < 400) begin
      tick(1);
      waited++;
    end
    if (waited >= 400)
      fail("bench", $sformatf("id %0d written count short of %0d after 400 cycles", id, count));
  endtask

  // Tile 0 loads v4 row 3 (bank 0) in cycle 0 and row 4 (bank 1) in cycle 1, while ex_rd0 reads v0
  // rows 0 to 28 (bank 0) in cycles 0 to 7. The loads are the slide's vs2 producer, and the count is
  // raised from 3 to 5 in cycle 2. The slide's read of row 4 finds bank 1 free while the load of row 4
  // still waits behind the load of row 3.
  task automatic hazard_load_before_permute_read();
    instr_t in;
    int id;
    int tags [8];
    bit [63:0] loaded [2];
    bit [9:0] first;
    bit [9:0] second;
    bit [63:0] old;
    longint unsigned raised;
    first = word_address(4, 3);
    second = word_address(4, 4);
    old = model.read_word(0, second);
    loaded[0] = random64();
    loaded[1] = random64();
    model.write_word(0, first, loaded[0]);
    model.write_word(0, second, loaded[1]);
    in = make_instr(OP_SLIDEDOWN, 12, 4, 0, 1, 0, 256, 0);
    issue_with(in, 1'b0, 3, 256, 256, id);
    wait_written(id, 3);
    tick(4);

    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      tags[k] = read_tag_next++;
      push_read(0, CH_RD0, word_address(0, 4 * k), MODE_MODEL, 0, tags[k]);
    end
    push_write(0, CH_LD, first, loaded[0], 1'b0);
    push_write(0, CH_LD, second, loaded[1], 1'b0);
    while (writes_waiting(CH_LD) != 0)
      tick(1);
    watermark_vs2[id] = 9'd5;
    raised = cycle;
    tick(40);
    watermark_vs2[id] = 9'd256;
    wait_idle();

    $display("hazards load before permute read: ex_rd0 handshakes in cycles %0d to %0d, lsu_ld v4 row 3 in cycle %0d, row 4 (%h over %h) in cycle %0d, vs2 count 5 from cycle %0d",
             read_accepted[tags[0]], read_accepted[tags[7]], last_write[0][first], loaded[1], old,
             last_write[0][second], raised);
    if (read_accepted[tags[0]] != last_write[0][first] || read_accepted[tags[7]] != last_write[0][first] + 7
        || last_write[0][second] != last_write[0][first] + 1 || raised != last_write[0][second] + 1)
      fail("bench", "load before permute read: handshakes or count off their cycles");
    hazard_read_group(12);
    wait_until_ports_idle(400);
    hazard_judge("load before permute read");
  endtask

  // Tile 0 writes v4 row 3 (bank 0) on ex_wr in cycle 0, held off by ex_rd0 reads of bank 0 in
  // cycles 0 to 19, and v8 row 4 (bank 2) in cycle 1, an earlier outside write of the slide's
  // destination pass 4. The consumed count is raised from 4 to 5 in cycle 2, and the slide's write
  // of v8 row 4 must land after the waiting ex_wr. The slide reads v16, whose row 4 is in bank 1.
  task automatic hazard_lane_write_before_permute_write();
    instr_t in;
    int id;
    int tags [20];
    bit [9:0] first;
    bit [9:0] second;
    bit [63:0] outside;
    longint unsigned raised;
    first = word_address(4, 3);
    second = word_address(8, 4);
    outside = random64();
    in = make_instr(OP_SLIDEDOWN, 8, 16, 0, 1, 0, 256, 0);
    issue_with(in, 1'b0, 256, 256, 4, id);
    wait_written(id, 4);
    tick(4);

    /*verilator unroll_disable*/
    for (int k = 0; k < 20; k++) begin
      tags[k] = read_tag_next++;
      push_read(0, CH_RD0, word_address(0, 4 * (k % 8)), MODE_MODEL, 0, tags[k]);
    end
    push_write(0, CH_WR, first, random64(), 1'b1);
    push_write(0, CH_WR, second, outside, 1'b0);
    while (writes_waiting(CH_WR) != 0)
      tick(1);
    watermark_consumed[id] = 9'd5;
    raised = cycle;
    tick(40);
    watermark_consumed[id] = 9'd256;
    wait_idle();

    $display("hazards lane write before permute write: ex_rd0 handshakes in cycles %0d to %0d, ex_wr v4 row 3 in cycle %0d, v8 row 4 (%h) in cycle %0d, consumed count 5 from cycle %0d",
             read_accepted[tags[0]], read_accepted[tags[19]], last_write[0][first], outside, last_write[0][second], raised);
    if (read_accepted[tags[0]] != last_write[0][first] || read_accepted[tags[19]] != last_write[0][first] + 19
        || last_write[0][second] != last_write[0][first] + 1 || raised != last_write[0][second] + 1)
      fail("bench", "lane write before permute write: handshakes or count off their cycles");
    hazard_read_group(8);
    wait_until_ports_idle(400);
    hazard_judge("lane write before permute write");
  endtask

  // vrgather.vv v8, v16, v24 issued in cycle 0 and a slide to v8 in cycle 1. Every pass that the
  // slide's count covers is read at once and must hold its final value. With the gather's index
  // count held at 0, the gather cannot have written anything, so the slide must report nothing.
  task automatic hazard_gather_then_slide(instr_t slide, bit hold, string label);
    instr_t gather;
    int gather_id;
    int slide_id;
    int followed;
    int written;
    int waited;
    bit reported;
    bit [9:0] address;
    longint unsigned gather_issued;
    longint unsigned slide_issued;
    longint unsigned first_count;
    longint unsigned slide_done;
    longint unsigned gather_done;

    fill_register(8, 0);
    settle_writes();
    gather = make_instr(OP_GATHER_VV, 8, 16, 24, 1, 0, 256, 0);
    issue_with(gather, 1'b0, 256, hold ? 0 : 256, 256, gather_id);
    issue_with(slide, 1'b0, 256, 256, 256, slide_id);
    followed = 0;
    waited = 0;
    reported = 1'b0;
    gather_issued = 0;
    slide_issued = 0;
    first_count = 0;
    slide_done = 0;
    gather_done = 0;
    while ((id_busy[gather_id] || id_busy[slide_id]) && waited < 2000) begin
      if (hold && waited == 60)
        watermark_vs1[gather_id] = 9'd256;
      if (inflight[gather_id] != null) begin
        gather_issued = inflight[gather_id].issued;
        if (seq_done_o[gather_id])
          gather_done = cycle;
      end
      if (inflight[slide_id] != null) begin
        slide_issued = inflight[slide_id].issued;
        written = seq_vd_written_o[9 * slide_id +: 9];
        if (written != 0 && first_count == 0)
          first_count = cycle;
        if (seq_done_o[slide_id])
          slide_done = cycle;
        if (watermark_vs1[gather_id] == 0 && (written != 0 || seq_done_o[slide_id]) && !reported) begin
          reported = 1'b1;
          fail("seq_vd_written_o", $sformatf("%s: slide id %0d reads %0d (done %0d) in cycle %0d with the gather's index count still 0",
               label, slide_id, written, seq_done_o[slide_id], cycle));
        end
        while (followed < written && followed < NUM_ROWS) begin
          address = word_address(8, followed);
          /*verilator unroll_disable*/
          for (int t = 0; t < tiles; t++)
            void'(hazard_read(t, followed % 2 == 0 ? CH_RD0 : CH_RD1, address, model.read_word(t, address)));
          followed++;
        end
      end
      tick(1);
      waited++;
    end
    wait_idle();

    $display("hazards %s: gather issued in cycle %0d, slide in %0d, slide count first nonzero in %0d, slide done in %0d, gather done in %0d",
             label, gather_issued, slide_issued, first_count, slide_done, gather_done);
    if (slide_issued != gather_issued + 1)
      fail("bench", $sformatf("%s: slide issued %0d cycles after the gather, not 1", label, slide_issued - gather_issued));
    hazard_judge(label);
    hazard_read_group(8);
    wait_until_ports_idle(400);
    hazard_judge({label, ", final v8"});
  endtask

  // An ex_rd0 read and a write of one word handshake in one cycle, and the read must return the old
  // word. The read waits either for a response credit, with every response ready low and its four
  // entries taken, or behind two ex_rd0 reads of bank 3 that share the bank with an ex_rd1 stream.
  // An ex_rd1 read of the word six cycles later must see the write.
  task automatic hazard_read_beside_write(int write_channel, bit held);
    bit [9:0] address;
    bit [63:0] data [8];
    int tags [8];
    string label;
    address = word_address(20, 5);
    label = {"ex_rd0 beside ", channel_name(1, write_channel)};
    if (held) begin
      label = {label, ", responses held"};
      response_backpressure = 100;
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++)
        for (int k = 0; k < 4; k++)
          push_read(t, CH_RD0, word_address(0, 4 * k + 2), MODE_MODEL, 0, -1);
      tick(10);
    end else begin
      label = {label, ", bank 3 busy"};
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++) begin
        for (int k = 0; k < 12; k++)
          push_read(t, CH_RD1, word_address(0, 4 * (k % 8) + 3), MODE_MODEL, 0, -1);
        push_read(t, CH_RD0, word_address(0, 7), MODE_MODEL, 0, -1);
        push_read(t, CH_RD0, word_address(0, 11), MODE_MODEL, 0, -1);
      end
    end

    // Behind the two bank 3 reads the read handshakes two cycles after them, and the write with it.
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      tags[t] = hazard_read(t, CH_RD0, address, model.read_word(t, address));
    if (!held)
      tick(2);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      data[t] = random64();
      push_write(t, write_channel, address, data[t], 1'b1);
    end
    tick(6);
    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      void'(hazard_read(t, CH_RD1, address, data[t]));
    tick(6);
    response_backpressure = 0;
    settle_writes();

    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      if (read_accepted[tags[t]] != last_write[t][address])
        fail("bench", $sformatf("%s: tile %0d read in cycle %0d, write in cycle %0d", label, t,
             read_accepted[tags[t]], last_write[t][address]));
    $display("hazards %s: tile 0 read and write in cycle %0d", label, last_write[0][address]);
    hazard_judge(label);
  endtask

  // A store read and a write of one word handshake in one cycle, and the store read must return the
  // write. Either ex_rd0 reads hold the word's bank, or every response ready is low with two store
  // responses already waiting.
  task automatic hazard_store_beside_write(int write_channel, bit held);
    bit [9:0] address;
    bit [63:0] data [8];
    int tags [8];
    string label;
    address = word_address(21, 6);
    label = {"lsu_st beside ", channel_name(1, write_channel)};
    if (held) begin
      label = {label, ", responses held"};
      response_backpressure = 100;
      /*verilator unroll_disable*/
      for (int t = 0; t < tiles; t++)
        for (int k = 0; k < 2; k++)
          push_read(t, CH_ST, word_address(0, 4 * k + 2), MODE_MODEL, 0, -1);
      tick(10);
    end else begin
      label = {label, ", bank 1 busy"};
      hold_bank_one(8);
    end

    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++) begin
      data[t] = random64();
      tags[t] = hazard_read(t, CH_ST, address, data[t]);
      push_write(t, write_channel, address, data[t], 1'b1);
    end
    tick(12);
    response_backpressure = 0;
    settle_writes();

    /*verilator unroll_disable*/
    for (int t = 0; t < tiles; t++)
      if (read_accepted[tags[t]] != last_write[t][address])
        fail("bench", $sformatf("%s: tile %0d read in cycle %0d, write in cycle %0d", label, t,
             read_accepted[tags[t]], last_write[t][address]));
    $display("hazards %s: tile 0 read and write in cycle %0d", label, last_write[0][address]);
    hazard_judge(label);
  endtask

  // GATHER CONTEXT
  // A slide on other registers issued behind a vrgather.vv of two rounds runs in the gather's waits
  // and completes before it. A second slide, which only reads the gather's source, may follow it
  // there; its passes meet the gather's segments in the crossbar, and only its result is judged.
  task automatic hazard_slides_in_gather_waits();
    int gather_id;
    int slide_id;
    int reader_id;
    issue_with(make_instr(OP_GATHER_VV, 8, 16, 24, 1, 0, 256, 0), 1'b1, 256, 256, 256, gather_id);
    issue_with(make_instr(OP_SLIDEDOWN, 12, 20, 0, 1, 0, 256, 3), 1'b1, 256, 256, 256, slide_id);
    issue_with(make_instr(OP_SLIDEDOWN, 28, 16, 0, 1, 0, 256, 5), 1'b1, 256, 256, 256, reader_id);
    wait_idle();
    $display("hazards slides in a gather's waits: gather done %0d cycles after its issue, slide %0d, slide reading its source %0d",
             last_retired[gather_id].done_at - last_retired[gather_id].issued,
             last_retired[slide_id].done_at - last_retired[gather_id].issued,
             last_retired[reader_id].done_at - last_retired[gather_id].issued);
    if (last_retired[slide_id].done_at >= last_retired[gather_id].done_at)
      fail("seq_done_o", "slide on other registers completed after the gather ahead of it, so it did not run in the gather's waits");
    check_group(8, 1);
  endtask

  // vrgather.vv v8, v16, v24 followed by a slide that writes its source, reads its result or writes
  // its result, the slide's source count rising one pass every two cycles from 0. The slide may
  // report nothing before the gather's seq_done_o, and every result must hold the values of issue order.
  task automatic hazard_chained_slide_behind_gather(instr_t slide, string label);
    int gather_id;
    int slide_id;
    int written;
    int waited;
    longint unsigned gather_done;
    longint unsigned first_count;
    issue_with(make_instr(OP_GATHER_VV, 8, 16, 24, 1, 0, 256, 0), 1'b1, 256, 256, 256, gather_id);
    issue_with(slide, 1'b1, 0, 256, 256, slide_id);
    gather_done = 0;
    first_count = 0;
    waited = 0;
    while ((id_busy[gather_id] || id_busy[slide_id]) && waited < 3000) begin
      if (inflight[slide_id] != null && waited % 2 == 0 && watermark_vs2[slide_id] < 9'd256)
        watermark_vs2[slide_id] = watermark_vs2[slide_id] + 9'd1;
      if (inflight[gather_id] != null && seq_done_o[gather_id])
        gather_done = cycle;
      if (inflight[slide_id] != null) begin
        written = seq_vd_written_o[9 * slide_id +: 9];
        if ((written != 0 || seq_done_o[slide_id]) && first_count == 0)
          first_count = cycle;
      end
      tick(1);
      waited++;
    end
    wait_idle();
    $display("hazards %s: gather done in cycle %0d, slide's first count in %0d", label, gather_done, first_count);
    if (gather_done == 0 || first_count < gather_done)
      fail("seq_vd_written_o", $sformatf("%s: slide reported passes in cycle %0d, gather done in %0d", label, first_count, gather_done));
    check_group(8, 1);
    check_group(16, 1);
    check_group(slide.vd, 1);
  endtask

  // A masked vrgather.vv of two rounds and a vcompress.vm behind it, whose mask rows must not
  // replace v0's in the mask buffer while the gather still loads slots.
  task automatic hazard_masked_gather_then_compress();
    issue(make_instr(OP_GATHER_VV, 8, 16, 24, 0, 0, 256, 0));
    issue(make_instr(OP_COMPRESS, 12, 20, 21, 1, 0, 256, 0));
    wait_idle();
    check_group(8, 1);
    check_group(12, 1);
  endtask

  // A second gather waits at the queue head for the context, and the first runs as if alone.
  task automatic hazard_gather_behind_gather();
    int first_id;
    int second_id;
    instr_t first;
    first = make_instr(OP_GATHER_VV, 8, 16, 24, 1, 0, 256, 0);
    issue_with(first, 1'b1, 256, 256, 256, first_id);
    issue_with(make_instr(OP_GATHER_VV, 12, 20, 24, 1, 0, 256, 0), 1'b1, 256, 256, 256, second_id);
    wait_idle();
    $display("hazards gather behind a gather: first done %0d cycles after its issue (at most %0d alone), second %0d",
             last_retired[first_id].done_at - last_retired[first_id].issued, duration_limit(first),
             last_retired[second_id].done_at - last_retired[first_id].issued);
    if (last_retired[first_id].done_at - last_retired[first_id].issued > duration_limit(first))
      fail("seq_done_o", "the first gather waited for the gather behind it");
    if (last_retired[second_id].done_at <= last_retired[first_id].done_at)
      fail("seq_done_o", "the second gather completed before the first");
  endtask

  // rst_ni falls while a gather waits for its first round's write-back and a slide streams. A refused
  // instruction issued ten cycles before completes with its error before the reset, and one issued at
  // the reset's second edge never completes, so ERROR holds its reset value. After the release
  // every port is accessed and an instruction issued in the first cycle, and a gather alone then runs
  // within its bound, so the context, the credits and the tiles' queues restarted empty.
  task automatic hazard_reset_in_overlap();
    int gather_id;
    int refused_id;
    int done_before;
    longint unsigned issued;
    instr_t alone;
    issue_with(make_instr(OP_GATHER_VV, 8, 16, 24, 1, 0, 256, 0), 1'b0, 256, 256, 256, gather_id);
    issued = cycle;
    issue(make_instr(OP_SLIDEDOWN, 4, 28, 0, 1, 2, 1024, 3));
    tick(78);
    done_before = refused_count;
    issue_with(make_instr(OP_SLIDEUP, 12, 12, 0, 1, 0, 256, 1), 1'b0, 256, 256, 256, refused_id);
    tick(10);
    if (refused_count != done_before + 1)
      fail("seq_error_o", "refused instruction issued ten cycles before the reset did not complete with its error before it");
    $display("hazards reset in overlap: rst_ni falls %0d cycles after the gather's issue", cycle - issued);

    // A refused instruction presented as rst_ni falls handshakes at edge a2 and must end without seq_done_o.
    done_before = refused_count;
    issue_with(make_instr(OP_SLIDEUP, 14, 14, 0, 1, 0, 256, 1), 1'b0, 256, 256, 256, refused_id);
    rst_ni = 1'b0;
    tick(8);
    if (issue_queue.size() != 0)
      fail("bench", "refused instruction presented as rst_ni fell was not taken before the readies fell");
    if (refused_count != done_before)
      fail("seq_done_o", "refused instruction issued at the reset's second edge completed");
    access_every_port(26);
    issue(make_instr(OP_SLIDEDOWN, 13, 20, 0, 1, 0, 256, 7));
    rst_ni = 1'b1;
    wait_idle();
    expect_register(REG_ERROR, '1, 32'h0, "ERROR after a reset in the overlap");
    alone = make_instr(OP_GATHER_VV, 8, 16, 24, 1, 0, 256, 0);
    issue(alone);
    wait_idle();
    check_group(8, 1);
    check_group(13, 1);
  endtask

  task automatic test_hazards();
    int registers [7];
    registers = '{0, 4, 8, 12, 16, 20, 21};
    /*verilator unroll_disable*/
    foreach (registers[k])
      fill_register(registers[k], 0);
    write_indices(24, 0, 1);
    settle_writes();

    // permute accesses beside port writes that wait in their queue
    hazard_load_before_permute_read();
    hazard_lane_write_before_permute_write();

    // slides behind a gather on one destination
    hazard_gather_then_slide(make_instr(OP_SLIDEUP, 8, 4, 0, 1, 0, 256, 64), 1'b0, "vslideup by 64 behind a gather");
    hazard_gather_then_slide(make_instr(OP_SLIDEUP, 8, 4, 0, 1, 0, 256, 64), 1'b1, "vslideup by 64 behind a held gather");
    hazard_gather_then_slide(make_instr(OP_SLIDEUP, 8, 4, 0, 1, 0, 256, 256), 1'b0, "vslideup by vl behind a gather");
    hazard_gather_then_slide(make_instr(OP_SLIDEUP, 8, 4, 0, 1, 0, 256, 256), 1'b1, "vslideup by vl behind a held gather");
    hazard_gather_then_slide(make_instr(OP_SLIDEUP, 8, 4, 0, 1, 0, 0, 64), 1'b0, "vl 0 behind a gather");
    hazard_gather_then_slide(make_instr(OP_SLIDEUP, 8, 4, 0, 1, 0, 0, 64), 1'b1, "vl 0 behind a held gather");

    // handshakes in one cycle
    hazard_read_beside_write(CH_WR, 1'b1);
    hazard_read_beside_write(CH_LD, 1'b1);
    hazard_read_beside_write(CH_WR, 1'b0);
    hazard_read_beside_write(CH_LD, 1'b0);
    hazard_store_beside_write(CH_WR, 1'b0);
    hazard_store_beside_write(CH_LD, 1'b0);
    hazard_store_beside_write(CH_WR, 1'b1);
    hazard_store_beside_write(CH_LD, 1'b1);

    // the gather context and its hazards
    fill_register(28, 0);
    settle_writes();
    hazard_slides_in_gather_waits();
    hazard_chained_slide_behind_gather(make_instr(OP_SLIDEDOWN, 16, 4, 0, 1, 0, 256, 3), "writer of the gather's source");
    hazard_chained_slide_behind_gather(make_instr(OP_SLIDEDOWN, 12, 8, 0, 1, 0, 256, 3), "reader of the gather's result");
    hazard_chained_slide_behind_gather(make_instr(OP_SLIDEUP, 8, 4, 0, 1, 0, 256, 5), "writer of the gather's result");
    hazard_masked_gather_then_compress();
    hazard_gather_behind_gather();
    hazard_reset_in_overlap();
  endtask

  // DIRECT TILE
  // A second tile of its own, with every port driven from queues, for the overlap cases that need
  // a requester's timing at the tile's pins. Its clock runs only while those cases drive it.
  logic            direct_clock_on = 1'b0;
  wire             direct_clock = clk_i & direct_clock_on;
  logic            direct_rst_n = 1'b0;
  longint unsigned direct_cycle = 0;

  logic [2:0]      direct_read_valid = '0;      // ex_rd0, ex_rd1, lsu_st
  logic [29:0]     direct_read_addr = '0;
  wire  [2:0]      direct_read_ready;
  wire  [2:0]      direct_response_valid;
  logic [1:0]      direct_response_ready = 2'b11;  // ex_rd0, ex_rd1
  wire  [191:0]    direct_response_data;
  logic [1:0]      direct_write_valid = '0;     // ex_wr, lsu_ld
  logic [19:0]     direct_write_addr = '0;
  logic [127:0]    direct_write_data = '0;
  wire  [1:0]      direct_write_ready;
  logic            direct_dst_valid = 1'b0;
  logic            direct_dst_we = 1'b0;
  logic [9:0]      direct_dst_addr = '0;
  logic [63:0]     direct_dst_data = '0;
  wire             direct_dst_ready;
  logic            direct_src_ready = 1'b1;
  wire             direct_src_valid;
  wire  [63:0]     direct_src_data;
  logic            direct_cmd_valid = 1'b0;
  logic [45:0]     direct_cmd = '0;
  logic            direct_ring_valid = 1'b0;
  logic            direct_ring_last = 1'b0;
  logic [7:0]      direct_ring_segment = '0;
  logic [511:0]    direct_ring_data = '0;
  wire             direct_cmd_pop;
  wire             direct_xbar_done;
  wire             direct_gload_done;
  wire             direct_round_done;
  wire             direct_bank_stall;

  vperm_tile direct_tile (
    .clk_i              (direct_clock),
    .rst_ni             (direct_rst_n),
    .tile_id_i          (3'd0),
    .scan_en_i          (1'b0),
    .test_mode_i        (1'b0),
    .scan_in_i          (7'd0),
    .scan_out_o         (),
    .ex_rd0_req_valid_i (direct_read_valid[0]),
    .ex_rd0_req_ready_o (direct_read_ready[0]),
    .ex_rd0_req_addr_i  (direct_read_addr[9:0]),
    .ex_rd0_rsp_valid_o (direct_response_valid[0]),
    .ex_rd0_rsp_ready_i (direct_response_ready[0]),
    .ex_rd0_rsp_data_o  (direct_response_data[63:0]),
    .ex_rd1_req_valid_i (direct_read_valid[1]),
    .ex_rd1_req_ready_o (direct_read_ready[1]),
    .ex_rd1_req_addr_i  (direct_read_addr[19:10]),
    .ex_rd1_rsp_valid_o (direct_response_valid[1]),
    .ex_rd1_rsp_ready_i (direct_response_ready[1]),
    .ex_rd1_rsp_data_o  (direct_response_data[127:64]),
    .ex_wr_valid_i      (direct_write_valid[0]),
    .ex_wr_ready_o      (direct_write_ready[0]),
    .ex_wr_addr_i       (direct_write_addr[9:0]),
    .ex_wr_data_i       (direct_write_data[63:0]),
    .lsu_ld_valid_i     (direct_write_valid[1]),
    .lsu_ld_ready_o     (direct_write_ready[1]),
    .lsu_ld_addr_i      (direct_write_addr[19:10]),
    .lsu_ld_data_i      (direct_write_data[127:64]),
    .lsu_st_req_valid_i (direct_read_valid[2]),
    .lsu_st_req_ready_o (direct_read_ready[2]),
    .lsu_st_req_addr_i  (direct_read_addr[29:20]),
    .lsu_st_rsp_valid_o (direct_response_valid[2]),
    .lsu_st_rsp_ready_i (1'b1),
    .lsu_st_rsp_data_o  (direct_response_data[191:128]),
    .ring_in_valid_i    (direct_ring_valid),
    .ring_in_last_i     (direct_ring_last),
    .ring_in_seg_i      (direct_ring_segment),
    .ring_in_data_i     (direct_ring_data),
    .ring_out_valid_o   (),
    .ring_out_last_o    (),
    .ring_out_seg_o     (),
    .ring_out_data_o    (),
    .xbar_src_valid_o   (direct_src_valid),
    .xbar_src_ready_i   (direct_src_ready),
    .xbar_src_data_o    (direct_src_data),
    .xbar_dst_valid_i   (direct_dst_valid),
    .xbar_dst_ready_o   (direct_dst_ready),
    .xbar_dst_we_i      (direct_dst_we),
    .xbar_dst_addr_i    (direct_dst_addr),
    .xbar_dst_data_i    (direct_dst_data),
    .cmd_valid_i        (direct_cmd_valid),
    .cmd_op_i           (direct_cmd[45]),
    .cmd_src_reg_i      (direct_cmd[44:40]),
    .cmd_dst_reg_i      (direct_cmd[39:35]),
    .cmd_row_i          (direct_cmd[34:30]),
    .cmd_zero_i         (direct_cmd[29]),
    .cmd_slot_i         (direct_cmd[28:24]),
    .cmd_lane_en_i      (direct_cmd[23:16]),
    .cmd_use_index_i    (direct_cmd[15]),
    .cmd_index_i        (direct_cmd[14:3]),
    .cmd_lmul_i         (direct_cmd[2:1]),
    .cmd_last_i         (direct_cmd[0]),
    .sts_cmd_pop_o      (direct_cmd_pop),
    .sts_xbar_done_o    (direct_xbar_done),
    .sts_gload_done_o   (direct_gload_done),
    .sts_round_done_o   (direct_round_done),
    .sts_bank_stall_o   (direct_bank_stall)
  );

  // Requests wait in one queue per channel. Every handshake and status pulse is kept with its cycle.
  bit [9:0]        direct_rd0_queue [$];
  bit [9:0]        direct_rd1_queue [$];
  bit [9:0]        direct_st_queue [$];
  bit [73:0]       direct_wr_queue [$];
  bit [73:0]       direct_ld_queue [$];
  bit [74:0]       direct_dst_queue [$];
  bit [45:0]       direct_cmd_queue [$];
  int              direct_credits = 8;
  bit              direct_cmd_hold = 1'b0;
  bit [63:0]       direct_rd1_data [$];
  bit [63:0]       direct_st_data [$];
  bit [63:0]       direct_src_seen [$];
  longint unsigned direct_rd0_at [$];
  longint unsigned direct_st_at [$];
  longint unsigned direct_wr_at [$];
  longint unsigned direct_dst_at [$];
  longint unsigned direct_done_at [$];
  longint unsigned direct_pop_at [$];
  longint unsigned direct_sent_at [$];
  longint unsigned direct_src_at [$];
  longint unsigned direct_round_at [$];
  longint unsigned direct_gload_at [$];
  longint unsigned direct_stall_at [$];
  longint unsigned direct_ring_last_at = 0;
  longint unsigned direct_st_wait_at [$];   // lsu_st valid with ready low
  longint unsigned direct_wr_wait_at [$];   // ex_wr valid with ready low
  longint unsigned direct_rd1_at [$];
  longint unsigned direct_ld_at [$];
  longint unsigned direct_rd0_wait_at [$];  // ex_rd0 valid with ready low
  longint unsigned direct_rd1_wait_at [$];  // ex_rd1 valid with ready low
  longint unsigned direct_ld_wait_at [$];   // lsu_ld valid with ready low
  bit [63:0]       direct_rd0_data [$];
  longint unsigned direct_rd0_rsp_at [$];
  longint unsigned direct_rd1_rsp_at [$];
  longint unsigned direct_st_rsp_at [$];

  always @(posedge direct_clock) begin
    bit [45:0] command;
    bit        send;
    direct_cycle = direct_cycle + 1;
    if (!direct_rst_n) begin
      direct_credits = 8;
    end else begin
      if (direct_read_valid[0] && direct_read_ready[0]) begin
        void'(direct_rd0_queue.pop_front());
        direct_rd0_at.push_back(direct_cycle);
      end
      if (direct_read_valid[1] && direct_read_ready[1]) begin
        void'(direct_rd1_queue.pop_front());
        direct_rd1_at.push_back(direct_cycle);
      end
      if (direct_read_valid[2] && direct_read_ready[2]) begin
        void'(direct_st_queue.pop_front());
        direct_st_at.push_back(direct_cycle);
      end
      if (direct_write_valid[0] && direct_write_ready[0]) begin
        void'(direct_wr_queue.pop_front());
        direct_wr_at.push_back(direct_cycle);
      end
      if (direct_write_valid[1] && direct_write_ready[1]) begin
        void'(direct_ld_queue.pop_front());
        direct_ld_at.push_back(direct_cycle);
      end
      if (direct_dst_valid && direct_dst_ready) begin
        void'(direct_dst_queue.pop_front());
        direct_dst_at.push_back(direct_cycle);
      end
      if (direct_response_valid[0] && direct_response_ready[0]) begin
        direct_rd0_data.push_back(direct_response_data[63:0]);
        direct_rd0_rsp_at.push_back(direct_cycle);
      end
      if (direct_response_valid[1] && direct_response_ready[1]) begin
        direct_rd1_data.push_back(direct_response_data[127:64]);
        direct_rd1_rsp_at.push_back(direct_cycle);
      end
      if (direct_response_valid[2]) begin
        direct_st_data.push_back(direct_response_data[191:128]);
        direct_st_rsp_at.push_back(direct_cycle);
      end
      if (direct_src_valid && direct_src_ready) begin
        direct_src_seen.push_back(direct_src_data);
        direct_src_at.push_back(direct_cycle);
      end
      if (direct_cmd_valid) begin
        void'(direct_cmd_queue.pop_front());
        direct_sent_at.push_back(direct_cycle);
      end
      if (direct_cmd_pop) begin
        direct_credits++;
        direct_pop_at.push_back(direct_cycle);
      end
      if (direct_xbar_done)
        direct_done_at.push_back(direct_cycle);
      if (direct_round_done)
        direct_round_at.push_back(direct_cycle);
      if (direct_gload_done)
        direct_gload_at.push_back(direct_cycle);
      if (direct_bank_stall)
        direct_stall_at.push_back(direct_cycle);
      if (direct_ring_valid && direct_ring_last)
        direct_ring_last_at = direct_cycle;
      if (direct_read_valid[2] && !direct_read_ready[2])
        direct_st_wait_at.push_back(direct_cycle);
      if (direct_write_valid[0] && !direct_write_ready[0])
        direct_wr_wait_at.push_back(direct_cycle);
      if (direct_read_valid[0] && !direct_read_ready[0])
        direct_rd0_wait_at.push_back(direct_cycle);
      if (direct_read_valid[1] && !direct_read_ready[1])
        direct_rd1_wait_at.push_back(direct_cycle);
      if (direct_write_valid[1] && !direct_write_ready[1])
        direct_ld_wait_at.push_back(direct_cycle);
    end

    // next requests, each held until its handshake
    direct_read_valid[0] <= direct_rd0_queue.size() != 0;
    direct_read_addr[9:0] <= direct_rd0_queue.size() != 0 ? direct_rd0_queue[0] : 10'd0;
    direct_read_valid[1] <= direct_rd1_queue.size() != 0;
    direct_read_addr[19:10] <= direct_rd1_queue.size() != 0 ? direct_rd1_queue[0] : 10'd0;
    direct_read_valid[2] <= direct_st_queue.size() != 0;
    direct_read_addr[29:20] <= direct_st_queue.size() != 0 ? direct_st_queue[0] : 10'd0;
    direct_write_valid[0] <= direct_wr_queue.size() != 0;
    {direct_write_addr[9:0], direct_write_data[63:0]} <= direct_wr_queue.size() != 0 ? direct_wr_queue[0] : 74'd0;
    direct_write_valid[1] <= direct_ld_queue.size() != 0;
    {direct_write_addr[19:10], direct_write_data[127:64]} <= direct_ld_queue.size() != 0 ? direct_ld_queue[0] : 74'd0;
    direct_dst_valid <= direct_dst_queue.size() != 0;
    {direct_dst_we, direct_dst_addr, direct_dst_data} <= direct_dst_queue.size() != 0 ? direct_dst_queue[0] : 75'd0;
    send = direct_rst_n && direct_cmd_queue.size() != 0 && direct_credits > 0 && !direct_cmd_hold;
    if (send)
      direct_credits--;
    direct_cmd_valid <= send;
    direct_cmd <= send ? direct_cmd_queue[0] : 46'd0;
  end

  function automatic int direct_bank(int register, int row);
    return (row + register + register / 4 + register / 16) % 4;
  endfunction

  // A row of register 0 in the bank given, for lane reads that keep the bank busy
  function automatic bit [9:0] direct_hold_word(int bank, int k);
    return word_address(0, bank + 4 * (k % 8));
  endfunction

  function automatic bit [45:0] direct_pread(int register, int row);
    return {1'b0, 5'(register), 5'd0, 5'(row), 1'b0, 5'd0, 8'd0, 1'b0, 12'd0, 2'd0, 1'b0};
  endfunction

  function automatic bit [45:0] direct_gload(int slot, int register, int row, bit enable, int index, bit last);
    return {1'b1, 5'd0, 5'(register), 5'(row), 1'b0, 5'(slot), {7'd0, enable}, 1'b1, 12'(index), 2'd0, last};
  endfunction

  task automatic direct_start();
    direct_clock_on = 1'b1;
    direct_rst_n = 1'b0;
    tick(3);
    direct_rst_n = 1'b1;
    tick(2);
  endtask

  task automatic direct_idle(int limit, string what);
    int waited;
    waited = 0;
    while ((direct_rd0_queue.size() != 0 || direct_rd1_queue.size() != 0 || direct_st_queue.size() != 0
            || direct_wr_queue.size() != 0 || direct_ld_queue.size() != 0 || direct_dst_queue.size() != 0
            || direct_cmd_queue.size() != 0) && waited < limit) begin
      tick(1);
      waited++;
    end
    if (waited >= limit)
      fail("bench", $sformatf("direct tile: %s not drained after %0d cycles", what, limit));
    tick(12);
  endtask

  // Loads through lsu_ld, which stays in order, then reads back on ex_rd1.
  task automatic direct_load(int register, int row, bit [63:0] data);
    direct_ld_queue.push_back({word_address(register, row), data});
  endtask

  task automatic direct_expect(int register, int row, bit [63:0] expected, string what);
    direct_rd1_data.delete();
    direct_rd1_queue.push_back(word_address(register, row));
    direct_idle(100, "read-back");
    if (direct_rd1_data.size() != 1)
      fail("ex_rd1_rsp_valid_o", $sformatf("direct tile: %0d responses for v%0d row %0d", direct_rd1_data.size(), register, row));
    else if (direct_rd1_data[0] !== expected)
      fail("ex_rd1_rsp_data_o", $sformatf("direct tile v%0d row %0d %s: expected %h, seen %h", register, row, what,
           expected, direct_rd1_data[0]));
  endtask

  task automatic direct_clear_records();
    direct_rd0_at.delete();
    direct_st_at.delete();
    direct_wr_at.delete();
    direct_dst_at.delete();
    direct_done_at.delete();
    direct_pop_at.delete();
    direct_sent_at.delete();
    direct_src_at.delete();
    direct_src_seen.delete();
    direct_round_at.delete();
    direct_gload_at.delete();
    direct_stall_at.delete();
    direct_st_wait_at.delete();
    direct_wr_wait_at.delete();
    direct_rd1_at.delete();
    direct_ld_at.delete();
    direct_rd0_wait_at.delete();
    direct_rd1_wait_at.delete();
    direct_ld_wait_at.delete();
    direct_rd0_rsp_at.delete();
    direct_rd1_rsp_at.delete();
    direct_st_rsp_at.delete();
  endtask

  function automatic int count_until(longint unsigned times [$], longint unsigned limit);
    int count;
    count = 0;
    foreach (times[k])
      count += int'(times[k] <= limit);
    return count;
  endfunction

  function automatic bit cycle_in(longint unsigned times [$], longint unsigned at);
    foreach (times[k])
      if (times[k] == at)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic direct_wait(ref longint unsigned times [$], input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (times.size() < count && waited < limit) begin
      tick(1);
      waited++;
    end
    if (times.size() < count)
      fail("bench", $sformatf("direct tile: %0d of %0d %s after %0d cycles", times.size(), count, what, limit));
  endtask

  task automatic direct_segment(int segment, bit last, bit [511:0] data);
    direct_ring_valid = 1'b1;
    direct_ring_last = last;
    direct_ring_segment = 8'(segment);
    direct_ring_data = data;
    tick(1);
    direct_ring_valid = 1'b0;
    direct_ring_last = 1'b0;
  endtask

  // Compares sts_bank_stall_o, one cycle late, with the flag the case expects in every arbitration
  // cycle from first to last.
  function automatic void direct_judge_stalls(string label, bit expected [longint unsigned], longint unsigned first,
                                              longint unsigned last);
    int misses;
    int counted;
    int seen;
    bit flag;
    misses = 0;
    counted = 0;
    seen = 0;
    for (longint unsigned t = first; t <= last; t++) begin
      flag = expected.exists(t) ? expected[t] : 1'b0;
      counted += int'(flag);
      seen += int'(cycle_in(direct_stall_at, t + 1));
      if (flag != cycle_in(direct_stall_at, t + 1)) begin
        misses++;
        if (misses <= 4)
          fail("sts_bank_stall_o", $sformatf("direct tile, %s: cycle %0d of %0d expected %0d, seen %0d",
               label, t - first, last - first, flag, !flag));
      end
    end
    if (misses > 4)
      fail("sts_bank_stall_o", $sformatf("direct tile, %s: %0d further cycles differ", label, misses - 4));
    $display("direct tile %s: %0d stall cycles expected, %0d reported, %0d cycles differ", label, counted, seen, misses);
  endfunction

  // STALL RULE
  // A requester counts in a cycle when it is held at its interface and its oldest request was
  // refused its bank by another requester in that cycle or in the cycle before (interface document,
  // section Registers, as restated for the tile as built, with 4 lane-write, 5 permute-write and 14
  // permute-read entries). The store and permute reads also count when their oldest entry was late
  // in the cycle before: refused at least two cycles earlier and its result, in two cycles after its
  // grant, not yet in, and for the permute read pushed at least four cycles earlier. The cases below
  // keep bank 1 busy with ex_rd0 reads, one a cycle; a lane read takes its bank in its arbitration
  // cycle, the cycle after its handshake, ahead of every other requester.
  localparam int DIRECT_PERMUTE_READS = 14;

  function automatic bit direct_bank_one_taken(longint unsigned t);
    return cycle_in(direct_rd0_at, t - 1);
  endfunction

  function automatic longint unsigned direct_bank_one_free(longint unsigned after);
    longint unsigned t;
    t = after + 1;
    while (direct_bank_one_taken(t))
      t++;
    return t;
  endfunction

  // A store or permute read of bank 1 pushed in the cycle given, which stays the oldest entry until
  // its result is in and asks for bank 1 in every cycle from the next one until it is granted.
  function automatic bit direct_late_on_bank_one(longint unsigned pushed, longint unsigned t, int ripe);
    longint unsigned granted;
    granted = direct_bank_one_free(pushed);
    return granted > pushed + 1 && t >= pushed + 3 && t >= pushed + ripe && t < granted + 2;
  endfunction

  // The expectations take bank 1 as busy in every cycle from the first lane read's arbitration
  // cycle to the last one's, so that no request of bank 1 is performed in between: the lane reads
  // must run unbroken from before the first request of the case.
  function automatic void direct_check_bank_hold(string label, longint unsigned first);
    if (direct_rd0_at.size() == 0 || direct_rd0_at[0] + 1 >= first) begin
      fail("bench", $sformatf("direct tile, %s: bank 1 not yet busy when the case's requests began", label));
      return;
    end
    /*verilator unroll_disable*/
    foreach (direct_rd0_at[k])
      if (direct_rd0_at[k] != direct_rd0_at[0] + k) begin
        fail("bench", $sformatf("direct tile, %s: ex_rd0 reads holding bank 1 broke off after %0d", label, k));
        return;
      end
  endfunction

  // PERMUTE WRITE QUEUE
  // v4 row r is in bank (r + 1) mod 4. Lane reads hold bank 1 while eight crossbar elements arrive:
  // row 0 (bank 1), a we = 0 element, then rows of banks 2, 3 and 0. The younger elements are written
  // and free their entries while row 0 waits, so the queue keeps taking elements, and no element is
  // reported before row 0 is written.
  task automatic direct_write_queue_order();
    bit [63:0] data [8];
    int rows [8];
    longint unsigned busy_until;
    rows = '{0, 4, 1, 2, 3, 5, 6, 7};
    direct_clear_records();
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++)
      direct_rd0_queue.push_back(direct_hold_word(1, k));
    tick(3);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      data[k] = random64();
      direct_dst_queue.push_back({k != 1, word_address(4, rows[k]), data[k]});
    end
    direct_idle(200, "crossbar elements");
    direct_wait(direct_done_at, 8, 50, "sts_xbar_done_o pulses");
    busy_until = direct_rd0_at[direct_rd0_at.size() - 1] + 1;
    $display("direct tile write queue: bank 1 busy until cycle %0d, elements taken in cycles %0d to %0d, reported from %0d to %0d",
             busy_until, direct_dst_at[0], direct_dst_at[direct_dst_at.size() - 1], direct_done_at[0],
             direct_done_at[direct_done_at.size() - 1]);
    if (direct_done_at.size() != 8)
      fail("sts_xbar_done_o", $sformatf("direct tile: %0d pulses for 8 crossbar elements", direct_done_at.size()));
    if (direct_done_at[0] <= busy_until)
      fail("sts_xbar_done_o", $sformatf("direct tile: first pulse in cycle %0d while the oldest element's bank was busy until %0d",
           direct_done_at[0], busy_until));
    if (direct_dst_at.size() != 8 || direct_dst_at[direct_dst_at.size() - 1] > busy_until)
      fail("xbar_dst_ready_o", $sformatf("direct tile: last of %0d elements taken in cycle %0d, after the oldest's bank came free in %0d; written entries are not freed",
           direct_dst_at.size(), direct_dst_at[direct_dst_at.size() - 1], busy_until));
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      if (k != 1)
        direct_expect(4, rows[k], data[k], "written from the crossbar");
  endtask

  // WRITE-BACK AND CROSSBAR
  // Slots 0 to 5 take lane s of segment s into v8 row s, slots 1 and 2 with their write enable low.
  // Eight crossbar elements for v12 arrive with the last segment, so they meet the write-back's scan.
  task automatic direct_write_back_turns();
    bit [511:0] segment [6];
    bit [63:0] element [8];
    bit [63:0] kept [2];
    longint unsigned last;
    int during;
    direct_clear_records();
    kept[0] = random64();
    kept[1] = random64();
    direct_load(8, 1, kept[0]);
    direct_load(8, 2, kept[1]);
    direct_idle(50, "loads");
    /*verilator unroll_disable*/
    for (int s = 0; s < 6; s++)
      direct_cmd_queue.push_back(direct_gload(s, 8, s, s != 1 && s != 2, 8 * s + s, s == 5));
    direct_wait(direct_gload_at, 1, 100, "sts_gload_done_o pulses");
    /*verilator unroll_disable*/
    for (int s = 0; s < 6; s++) begin
      segment[s] = random_segment();
      // The loop is braced, because a loop pragma directly under an if is taken as the if's whole body.
      if (s == 5) begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 8; k++) begin
          element[k] = random64();
          direct_dst_queue.push_back({1'b1, word_address(12, k), element[k]});
        end
      end
      direct_segment(s, s == 5, segment[s]);
    end
    direct_wait(direct_round_at, 1, 200, "sts_round_done_o pulses");
    direct_idle(100, "crossbar elements");
    last = direct_ring_last_at;
    during = 0;
    foreach (direct_dst_at[k]) begin
      during += int'(direct_dst_at[k] >= last + 2 && direct_dst_at[k] < direct_round_at[0]);
      if (direct_dst_at[k] >= last + 1 && direct_dst_at[k] <= last + 6 && cycle_in(direct_dst_at, direct_dst_at[k] + 1))
        fail("xbar_dst_ready_o", $sformatf("direct tile: crossbar elements taken in cycles %0d and %0d of the write-back, without the write-back's turn between",
             direct_dst_at[k] - last, direct_dst_at[k] + 1 - last));
    end
    $display("direct tile write-back: last segment in cycle %0d, round done in %0d, %0d crossbar elements taken between, %0d reported",
             last, direct_round_at[0], during, direct_done_at.size());
    if (during == 0)
      fail("xbar_dst_ready_o", "direct tile: no crossbar element taken during the write-back, so the two do not take turns");
    if (direct_round_at.size() != 1 || direct_done_at.size() != 8)
      fail("sts_round_done_o", $sformatf("direct tile: %0d round pulses and %0d element pulses, expected 1 and 8",
           direct_round_at.size(), direct_done_at.size()));
    /*verilator unroll_disable*/
    for (int s = 0; s < 6; s++)
      direct_expect(8, s, (s == 1 || s == 2) ? kept[s - 1] : segment[s][64 * s +: 64],
                    (s == 1 || s == 2) ? "of a slot with its write enable low" : "from its slot");
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      direct_expect(12, k, element[k], "from the crossbar during the write-back");
  endtask

  // READ WINDOW
  // v16 row r is in bank (r + 1) mod 4. Fourteen PREADs, the one at the position given on bank 1,
  // which lane reads hold, and the others on banks 0, 2 and 3. The crossbar takes nothing until the
  // lane reads end, so the younger results fill the data registers, and the oldest read still needs
  // one. Every result must leave in command order.
  task automatic direct_read_window(int position, ref bit [63:0] values [32]);
    int others [13];
    int rows [14];
    int popped;
    longint unsigned busy_until;
    others = '{3, 1, 2, 7, 5, 6, 11, 9, 10, 15, 13, 14, 19};
    direct_clear_records();
    direct_src_ready = 1'b0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 30; k++)
      direct_rd0_queue.push_back(direct_hold_word(1, k));
    tick(2);
    /*verilator unroll_disable*/
    for (int k = 0; k < 14; k++) begin
      rows[k] = (k == position) ? 4 * (position % 8) : others[k - int'(k > position)];
      direct_cmd_queue.push_back(direct_pread(16, rows[k]));
    end
    while (direct_rd0_queue.size() != 0)
      tick(1);
    tick(4);
    busy_until = direct_rd0_at[direct_rd0_at.size() - 1] + 1;
    popped = count_until(direct_pop_at, busy_until);
    direct_src_ready = 1'b1;
    direct_wait(direct_src_at, 14, 200, "PREAD results");
    if (popped != 14)
      fail("sts_cmd_pop_o", $sformatf("direct tile, bank 1 read at position %0d: %0d of 14 commands entered the window while bank 1 was busy",
           position, popped));
    /*verilator unroll_disable*/
    for (int k = 0; k < 14 && k < direct_src_seen.size(); k++)
      if (direct_src_seen[k] !== values[rows[k]])
        fail("xbar_src_data_o", $sformatf("direct tile, bank 1 read at position %0d: result %0d (v16 row %0d) %h, expected %h",
             position, k, rows[k], direct_src_seen[k], values[rows[k]]));
  endtask

  // CREDITS IN A BURST
  // Lane reads hold bank 1 while 24 PREADs of bank 1 fill the 14 entries and the FIFO. The permute
  // read is held off in exactly the cycles in which a command waits in the FIFO, all 14 entries are
  // in use, and its oldest read, which waits for bank 1 from the cycle after its command entered,
  // lost bank 1 to a lane read in that cycle or in the one before, or was late in the cycle before.
  // Only the oldest read is ever offered bank 1 while the lane reads hold it, so it is the only one
  // refused, and the holds of the two cycles after it is performed are counted as late.
  task automatic direct_credit_burst(ref bit [63:0] values [32]);
    bit expected [longint unsigned];
    longint unsigned first;
    longint unsigned last;
    int entered;
    int waiting;
    int in_use;
    bit refused [2];
    direct_clear_records();
    /*verilator unroll_disable*/
    for (int k = 0; k < 40; k++)
      direct_rd0_queue.push_back(direct_hold_word(1, k));
    tick(2);
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++)
      direct_cmd_queue.push_back(direct_pread(16, 4 * (k % 8)));
    direct_wait(direct_src_at, 24, 300, "PREAD results");
    direct_idle(50, "commands");
    first = direct_sent_at[0];
    last = direct_src_at[direct_src_at.size() - 1];
    direct_check_bank_hold("permute read in a burst behind lane reads", first);
    for (longint unsigned t = first; t <= last; t++) begin
      // Commands that entered the entries before cycle t, and commands sent before t that wait in
      // the FIFO. An entry is freed in the cycle before its result's xbar_src handshake, because the
      // crossbar source buffer passes it on with its ready held high.
      entered = count_until(direct_pop_at, t);
      waiting = count_until(direct_sent_at, t - 1) - entered;
      in_use = entered - count_until(direct_src_at, t);
      /*verilator unroll_disable*/
      for (int b = 0; b < 2; b++)
        refused[b] = direct_bank_one_taken(t - b) && count_until(direct_pop_at, t - b) > 0;
      expected[t] = waiting > 0 && in_use >= DIRECT_PERMUTE_READS
                    && (refused[0] || refused[1] || direct_late_on_bank_one(direct_pop_at[0] - 1, t - 1, 4));
    end
    direct_judge_stalls("permute read in a burst behind lane reads", expected, first, last);
    /*verilator unroll_disable*/
    for (int k = 0; k < 24 && k < direct_src_seen.size(); k++)
      if (direct_src_seen[k] !== values[4 * (k % 8)])
        fail("xbar_src_data_o", $sformatf("direct tile burst: result %0d %h, expected %h", k, direct_src_seen[k], values[4 * (k % 8)]));
  endtask

  // HELD OFF OR NOT
  // Results that wait for the crossbar hold the data registers while younger reads could take free
  // banks: a wait for the crossbar, never a bank stall. Then store reads behind an oldest one on a
  // held bank, and lane writes to a held bank, each counted exactly when its port waits and its
  // oldest request lost bank 1 in that cycle or in the one before, or, for the store reads, the
  // oldest was late in the cycle before.
  task automatic direct_stall_rules(ref bit [63:0] values [32]);
    bit expected [longint unsigned];
    int others [12];
    longint unsigned first;
    longint unsigned last;
    others = '{3, 1, 2, 7, 5, 6, 11, 9, 10, 15, 13, 14};

    direct_clear_records();
    direct_src_ready = 1'b0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 21; k++)
      direct_cmd_queue.push_back(direct_pread(16, others[k % 12]));
    tick(40);
    direct_src_ready = 1'b1;
    direct_wait(direct_src_at, 21, 200, "PREAD results");
    $display("direct tile: %0d stall cycles while results waited for the crossbar", direct_stall_at.size());
    if (direct_stall_at.size() != 0)
      fail("sts_bank_stall_o", $sformatf("direct tile: %0d stall cycles while PREAD results waited only for the crossbar",
           direct_stall_at.size()));

    direct_clear_records();
    direct_st_data.delete();
    /*verilator unroll_disable*/
    for (int k = 0; k < 30; k++)
      direct_rd0_queue.push_back(direct_hold_word(1, k));
    tick(2);
    direct_st_queue.push_back(word_address(16, 0));
    /*verilator unroll_disable*/
    for (int k = 0; k < 9; k++)
      direct_st_queue.push_back(word_address(16, others[k]));
    direct_idle(200, "store reads");
    first = direct_st_at[0];
    last = direct_st_at[direct_st_at.size() - 1] + 4;
    direct_check_bank_hold("store reads behind their oldest on a busy bank", first);
    // The oldest store read, v16 row 0 on bank 1, waits from the cycle after its handshake until
    // bank 1 comes free; the younger ones are on banks 0, 2 and 3, which no one else takes.
    for (longint unsigned t = first; t <= last; t++)
      expected[t] = cycle_in(direct_st_wait_at, t)
                    && (direct_bank_one_taken(t) && t > direct_st_at[0]
                        || direct_bank_one_taken(t - 1) && t - 1 > direct_st_at[0]
                        || direct_late_on_bank_one(direct_st_at[0], t - 1, 0));
    direct_judge_stalls("store reads behind their oldest on a busy bank", expected, first, last);
    if (direct_st_data.size() != 10 || direct_st_data[0] !== values[0])
      fail("lsu_st_rsp_data_o", $sformatf("direct tile: %0d store responses, the first %h, expected 10 and %h",
           direct_st_data.size(), direct_st_data.size() != 0 ? direct_st_data[0] : 64'd0, values[0]));
    else begin
      /*verilator unroll_disable*/
      for (int k = 1; k < 10; k++)
        if (direct_st_data[k] !== values[others[k - 1]])
          fail("lsu_st_rsp_data_o", $sformatf("direct tile: store response %0d %h, expected %h", k, direct_st_data[k],
               values[others[k - 1]]));
    end

    direct_clear_records();
    expected.delete();
    /*verilator unroll_disable*/
    for (int k = 0; k < 30; k++)
      direct_rd0_queue.push_back(direct_hold_word(1, k));
    tick(2);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      direct_wr_queue.push_back({word_address(16, 4 * k), values[4 * k] ^ 64'hFFFF});
    direct_idle(200, "lane writes");
    first = direct_wr_at[0];
    last = direct_wr_at[direct_wr_at.size() - 1] + 4;
    direct_check_bank_hold("lane writes to a busy bank", first);
    // Every write is to bank 1, so while bank 1 is taken each entry that asks is refused and none is
    // granted; an entry asks from the cycle after its handshake.
    for (longint unsigned t = first; t <= last; t++)
      expected[t] = cycle_in(direct_wr_wait_at, t)
                    && (direct_bank_one_taken(t) && count_until(direct_wr_at, t - 1) > 0
                        || direct_bank_one_taken(t - 1) && count_until(direct_wr_at, t - 2) > 0);
    direct_judge_stalls("lane writes to a busy bank", expected, first, last);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      values[4 * k] ^= 64'hFFFF;
      direct_expect(16, 4 * k, values[4 * k], "from the lane write");
    end
  endtask

  // STORE READ LATE BEHIND ITS OLDEST
  // v16 row r is in bank (r + 1) mod 4. Store reads of rows 3, 0, 1, 2, 7, 4, 5, 6 (banks 0 to 3,
  // twice) are presented one a cycle from cycle 0, and one ex_rd0 read of bank 1 in cycle 1. In
  // cycle 2 the lane read takes bank 1 from the store read of cycle 1, which is performed in cycle 3
  // and has its result in cycle 5, a cycle late. The oldest store read, of cycle 0, is performed in
  // cycle 1 and never refused. Results leave in request order, so the four entries stay full a
  // cycle longer and lsu_st is held in cycle 5 alone. The refused read is the oldest entry and late
  // in cycle 4, so that hold is counted, and no other cycle.
  task automatic direct_store_late_behind_oldest(ref bit [63:0] values [32]);
    bit expected [longint unsigned];
    int rows [8];
    longint unsigned first;
    string label;
    rows = '{3, 0, 1, 2, 7, 4, 5, 6};
    label = "store read refused behind its oldest";
    direct_clear_records();
    direct_st_data.delete();
    direct_rd0_data.delete();
    /*verilator unroll_disable*/
    foreach (rows[k])
      direct_st_queue.push_back(word_address(16, rows[k]));
    tick(1);
    direct_rd0_queue.push_back(direct_hold_word(1, 0));
    direct_idle(50, label);

    first = direct_st_at.size() != 0 ? direct_st_at[0] : 0;
    $display("direct tile %s: store reads taken in cycles 0 to %0d after cycle %0d, the lane read in %0d, lsu_st held in %0d cycles",
             label, direct_st_at.size() != 0 ? direct_st_at[direct_st_at.size() - 1] - first : 0, first,
             direct_rd0_at.size() != 0 ? direct_rd0_at[0] - first : 0, direct_st_wait_at.size());
    if (direct_st_at.size() != 8 || direct_rd0_at.size() != 1 || direct_rd0_at[0] != first + 1) begin
      fail("bench", $sformatf("direct tile, %s: %0d store and %0d lane handshakes, the lane read not in cycle 1, so the case proves nothing",
           label, direct_st_at.size(), direct_rd0_at.size()));
      return;
    end
    if (direct_st_wait_at.size() != 1 || direct_st_wait_at[0] != first + 5)
      fail("lsu_st_req_ready_o", $sformatf("direct tile, %s: lsu_st held in %0d cycles, the first %0d, expected cycle 5 alone",
           label, direct_st_wait_at.size(), direct_st_wait_at.size() != 0 ? direct_st_wait_at[0] - first : 0));
    if (direct_rd0_wait_at.size() != 0)
      fail("ex_rd0_req_ready_o", $sformatf("direct tile, %s: ex_rd0 held in %0d cycles", label, direct_rd0_wait_at.size()));
    for (longint unsigned t = first; t <= first + 12; t++)
      expected[t] = cycle_in(direct_st_wait_at, t);
    direct_judge_stalls(label, expected, first, first + 12);
    if (direct_st_data.size() != 8 || direct_rd0_data.size() != 1)
      fail("lsu_st_rsp_valid_o", $sformatf("direct tile, %s: %0d of 8 store and %0d of 1 lane responses", label,
           direct_st_data.size(), direct_rd0_data.size()));
    else begin
      /*verilator unroll_disable*/
      foreach (rows[k])
        if (direct_st_data[k] !== values[rows[k]])
          fail("lsu_st_rsp_data_o", $sformatf("direct tile, %s: store read of v16 row %0d gave %h, expected %h", label,
               rows[k], direct_st_data[k], values[rows[k]]));
    end
  endtask

  // PERMUTE READ LATE BEHIND ITS OLDEST
  // The crossbar takes nothing at first, so the first two PREAD results fill its source buffer and
  // the third, A, waits as the oldest entry with its result in. The fourth, B, reads v16 row 0 on
  // bank 1, which lane reads hold, so B is refused while A is the oldest. Twenty more PREADs on
  // banks 0, 2 and 3 fill the 14 entries and the command FIFO. The crossbar is made ready in the
  // cycle after the last lane read's handshake, so that A leaves in the cycle x in which bank 1 comes
  // free and B is performed. B is the oldest from x + 1 with its result in only from x + 2, so it is
  // late in x + 1, and its hold of the full entries with commands waiting in x + 2 is counted. No
  // other cycle is: B is never refused as the oldest, and the other waits are for the crossbar and
  // the data registers.
  task automatic direct_permute_read_late_behind_oldest(ref bit [63:0] values [32]);
    bit expected [longint unsigned];
    int others [12];
    int rows [24];
    longint unsigned first;
    longint unsigned last;
    longint unsigned left;
    string label;
    others = '{3, 1, 2, 7, 5, 6, 11, 9, 10, 15, 13, 14};
    label = "permute read refused behind its oldest";
    direct_clear_records();
    direct_src_ready = 1'b0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 40; k++)
      direct_rd0_queue.push_back(direct_hold_word(1, k));
    tick(2);
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++) begin
      rows[k] = (k == 3) ? 0 : others[(k - int'(k > 3)) % 12];
      direct_cmd_queue.push_back(direct_pread(16, rows[k]));
    end
    while (direct_rd0_queue.size() != 0)
      tick(1);
    direct_src_ready = 1'b1;
    direct_wait(direct_src_at, 24, 300, "PREAD results");
    direct_idle(50, label);

    if (direct_src_at.size() != 24 || direct_pop_at.size() != 24 || direct_rd0_at.size() != 40) begin
      fail("bench", $sformatf("direct tile, %s: %0d results, %0d commands entered, %0d lane reads", label,
           direct_src_at.size(), direct_pop_at.size(), direct_rd0_at.size()));
      return;
    end
    first = direct_sent_at[0];
    last = direct_src_at[23];
    left = direct_src_at[0] + 1;
    direct_check_bank_hold(label, first);
    if (direct_rd0_at[39] + 2 != left || direct_pop_at[3] >= direct_rd0_at[39])
      fail("bench", $sformatf("direct tile, %s: A leaves in cycle %0d, bank 1 free from %0d, B entered in %0d, so the case proves nothing",
           label, left - first, direct_rd0_at[39] + 2 - first, direct_pop_at[3] - 1 - first));
    $display("direct tile %s: commands sent from cycle %0d, B entered in cycle %0d after that, A leaves in %0d, results until %0d",
             label, first, direct_pop_at[3] - 1 - first, left - first, last - first);
    expected[left + 2] = 1'b1;
    direct_judge_stalls(label, expected, first, last);
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++)
      if (direct_src_seen[k] !== values[rows[k]])
        fail("xbar_src_data_o", $sformatf("direct tile, %s: result %0d (v16 row %0d) %h, expected %h", label, k, rows[k],
             direct_src_seen[k], values[rows[k]]));
  endtask

  // READS BEHIND A WRITE OF THEIR WORD
  // Lane reads hold bank 1 while an ex_wr write of v16 row 0 (bank 1) waits for it. A store read of
  // that word must wait for the write, and store reads of banks 0, 2 and 3 behind it fill the four
  // entries until lsu_st is held. The waiting read is never offered a bank, so nothing is refused
  // and no cycle may be reported, although the oldest entry waits without its result. Each round
  // has eight store reads with one more of them ahead of the waiting read, so that it takes each
  // entry once.
  task automatic direct_store_behind_write(ref bit [63:0] values [32]);
    bit expected [longint unsigned];
    int others [7];
    string label;
    others = '{3, 1, 2, 7, 5, 6, 11};
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      label = $sformatf("store read behind a write of its word, %0d reads ahead", round);
      direct_clear_records();
      direct_st_data.delete();
      /*verilator unroll_disable*/
      for (int k = 0; k < 24; k++)
        direct_rd0_queue.push_back(direct_hold_word(1, k));
      tick(2);
      values[0] = random64();
      direct_wr_queue.push_back({word_address(16, 0), values[0]});
      tick(3);
      /*verilator unroll_disable*/
      for (int k = 0; k < 8; k++)
        direct_st_queue.push_back(word_address(16, k == round ? 0 : others[k - int'(k > round)]));
      direct_idle(100, label);

      if (direct_wr_at.size() != 1 || direct_st_at.size() != 8 || direct_wr_at[0] >= direct_st_at[0]
          || direct_st_wait_at.size() == 0) begin
        fail("bench", $sformatf("direct tile, %s: %0d writes, %0d store reads, lsu_st held in %0d cycles, so the case proves nothing",
             label, direct_wr_at.size(), direct_st_at.size(), direct_st_wait_at.size()));
        continue;
      end
      direct_check_bank_hold(label, direct_st_at[0]);
      direct_judge_stalls(label, expected, direct_st_at[0], direct_st_at[7] + 6);
      if (direct_st_data.size() != 8 || direct_st_data[round] !== values[0])
        fail("lsu_st_rsp_data_o", $sformatf("direct tile, %s: %0d responses, the read of v16 row 0 %h, expected the written %h",
             label, direct_st_data.size(), direct_st_data.size() == 8 ? direct_st_data[round] : 64'd0, values[0]));
    end
  endtask

  // The same with PREADs: one of v16 row 0 waits for the write while PREADs of banks 0, 2 and 3 fill
  // the 14 entries and the command FIFO behind it. Each round has 28 PREADs with one more of them
  // ahead of the waiting read, so that it takes each of the 14 entries once.
  task automatic direct_permute_read_behind_write(ref bit [63:0] values [32]);
    bit expected [longint unsigned];
    int others [12];
    int rows [28];
    longint unsigned busy_until;
    string label;
    others = '{3, 1, 2, 7, 5, 6, 11, 9, 10, 15, 13, 14};
    /*verilator unroll_disable*/
    for (int round = 0; round < DIRECT_PERMUTE_READS; round++) begin
      label = $sformatf("PREAD behind a write of its word, %0d PREADs ahead", round);
      direct_clear_records();
      /*verilator unroll_disable*/
      for (int k = 0; k < round + 24; k++)
        direct_rd0_queue.push_back(direct_hold_word(1, k));
      tick(2);
      values[0] = random64();
      direct_wr_queue.push_back({word_address(16, 0), values[0]});
      tick(3);
      /*verilator unroll_disable*/
      for (int k = 0; k < 28; k++) begin
        rows[k] = (k == round) ? 0 : others[(k - int'(k > round)) % 12];
        direct_cmd_queue.push_back(direct_pread(16, rows[k]));
      end
      direct_wait(direct_src_at, 28, 300, "PREAD results");
      direct_idle(50, label);

      if (direct_src_at.size() != 28 || direct_wr_at.size() != 1 || direct_wr_at[0] >= direct_sent_at[0]) begin
        fail("bench", $sformatf("direct tile, %s: %0d results, %0d writes, so the case proves nothing", label,
             direct_src_at.size(), direct_wr_at.size()));
        continue;
      end
      busy_until = direct_rd0_at[direct_rd0_at.size() - 1] + 1;
      if (count_until(direct_pop_at, busy_until) < round + DIRECT_PERMUTE_READS
          || count_until(direct_sent_at, busy_until) <= count_until(direct_pop_at, busy_until))
        fail("bench", $sformatf("direct tile, %s: %0d commands sent and %0d entered while bank 1 was busy, so the entries were not held full",
             label, count_until(direct_sent_at, busy_until), count_until(direct_pop_at, busy_until)));
      direct_check_bank_hold(label, direct_sent_at[0]);
      direct_judge_stalls(label, expected, direct_sent_at[0], direct_src_at[27]);
      /*verilator unroll_disable*/
      for (int k = 0; k < 28; k++)
        if (direct_src_seen[k] !== values[rows[k]])
          fail("xbar_src_data_o", $sformatf("direct tile, %s: result %0d (v16 row %0d) %h, expected %h", label, k, rows[k],
               direct_src_seen[k], values[rows[k]]));
    end
  endtask

  // HELD WITHOUT A REFUSAL
  // The port holds below have no bank conflict behind them, so none may be reported. First, ex_rd0
  // returns nothing while it reads v16 row 0 five times: four reads fill its response buffer and
  // the fifth stays queued for want of a credit. Loads follow, the first to that word, which must
  // wait for the older read, and the younger ones fill the load buffer, so lsu_ld is held while
  // bank 1 stays idle. The check ends in the cycle after the response ready returns. From then on
  // the fifth read takes bank 1 while the load still waits on it for the word order, and the tile
  // reports those cycles as stalls, which the stall rule does not clearly allow or forbid, so they
  // are left unjudged.
  task automatic direct_load_held_by_word_order(ref bit [63:0] values [32]);
    bit expected [longint unsigned];
    int rows [6];
    bit [63:0] old;
    longint unsigned released;
    int held;
    rows = '{0, 3, 2, 7, 5, 6};
    old = values[0];
    direct_clear_records();
    direct_rd0_data.delete();
    direct_response_ready[0] = 1'b0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 5; k++)
      direct_rd0_queue.push_back(word_address(16, 0));
    direct_wait(direct_rd0_at, 5, 50, "ex_rd0 handshakes");
    tick(3);

    /*verilator unroll_disable*/
    foreach (rows[k]) begin
      values[rows[k]] = random64();
      direct_load(16, rows[k], values[rows[k]]);
    end
    tick(20);
    released = direct_cycle;
    direct_response_ready[0] = 1'b1;
    direct_idle(100, "loads behind a read of their word");

    held = 0;
    foreach (direct_ld_wait_at[k])
      held += int'(direct_ld_wait_at[k] <= released + 1);
    $display("direct tile load behind a read without a credit: lsu_ld held in %0d cycles before the reads went on", held);
    if (held == 0)
      fail("bench", "direct tile: lsu_ld was never held behind the read of its word, so the case proves nothing");
    direct_judge_stalls("lsu_ld held by the word order", expected, direct_ld_at[0], released + 1);
    if (direct_rd0_data.size() != 5)
      fail("ex_rd0_rsp_valid_o", $sformatf("direct tile: %0d of 5 responses to the reads ahead of the load", direct_rd0_data.size()));
    foreach (direct_rd0_data[k])
      if (direct_rd0_data[k] !== old)
        fail("ex_rd0_rsp_data_o", $sformatf("direct tile: read %0d of v16 row 0 ahead of the load gave %h, expected the old %h",
             k, direct_rd0_data[k], old));
    /*verilator unroll_disable*/
    foreach (rows[k])
      direct_expect(16, rows[k], values[rows[k]], "loaded behind a read of row 0");
  endtask

  // Then each lane read port with its response ready low, until its buffers fill and it is held
  // with a request presented. When the ready returns, the queued reads are granted while the port
  // is still held, and nothing else asks for a bank.
  task automatic direct_read_granted_while_held(int port, ref bit [63:0] values [32]);
    bit expected [longint unsigned];
    longint unsigned handshakes [$];
    longint unsigned waits [$];
    bit [63:0] responses [$];
    longint unsigned released;
    int held;
    string label;
    label = $sformatf("ex_rd%0d held while granted", port);
    direct_clear_records();
    direct_rd0_data.delete();
    direct_rd1_data.delete();
    direct_response_ready[port] = 1'b0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 9; k++)
      if (port == 0)
        direct_rd0_queue.push_back(word_address(16, k));
      else
        direct_rd1_queue.push_back(word_address(16, k));
    tick(16);
    released = direct_cycle;
    direct_response_ready[port] = 1'b1;
    direct_idle(100, label);

    handshakes = port == 0 ? direct_rd0_at : direct_rd1_at;
    waits = port == 0 ? direct_rd0_wait_at : direct_rd1_wait_at;
    responses = port == 0 ? direct_rd0_data : direct_rd1_data;
    held = 0;
    foreach (waits[k])
      held += int'(waits[k] > released);
    $display("direct tile %s: held in %0d cycles, %0d of them after the response ready returned", label, waits.size(), held);
    if (held == 0 || handshakes.size() != 9) begin
      fail("bench", $sformatf("direct tile, %s: %0d handshakes, held in %0d cycles after the release, so the case proves nothing",
           label, handshakes.size(), held));
      return;
    end
    direct_judge_stalls(label, expected, handshakes[0], handshakes[8] + 4);
    if (responses.size() != 9)
      fail($sformatf("ex_rd%0d_rsp_valid_o", port), $sformatf("direct tile, %s: %0d of 9 responses", label, responses.size()));
    foreach (responses[k])
      if (responses[k] !== values[k])
        fail($sformatf("ex_rd%0d_rsp_data_o", port), $sformatf("direct tile, %s: read of v16 row %0d gave %h, expected %h",
             label, k, responses[k], values[k]));
  endtask

  // STORE READ STREAM
  // Sixteen store reads of v16 rows 0 to 15 with no other traffic. The request ready must stay high,
  // so that one request is taken every cycle, and every response must be valid from cycle 4 after
  // its request handshake (cycle 0), so one a cycle and in request order.
  task automatic direct_store_stream(ref bit [63:0] values [32]);
    longint unsigned responses [$];
    int waited;
    direct_clear_records();
    direct_st_data.delete();
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++)
      direct_st_queue.push_back(word_address(16, k));

    // Sampled between edges, where a high valid is one response, because its ready is tied high. The
    // handshake is counted at the edge that ends cycle 0, so cycle 4 is seen three edges later.
    waited = 0;
    while (responses.size() < 16 && waited < 100) begin
      tick(1);
      waited++;
      if (direct_response_valid[2])
        responses.push_back(direct_cycle);
    end
    direct_idle(50, "store reads");

    $display("direct tile store stream: requests taken in cycles %0d to %0d, responses valid in %0d to %0d",
             direct_st_at[0], direct_st_at[direct_st_at.size() - 1], responses.size() != 0 ? responses[0] : 0,
             responses.size() != 0 ? responses[responses.size() - 1] : 0);
    if (direct_st_wait_at.size() != 0)
      fail("lsu_st_req_ready_o", $sformatf("direct tile: store request ready low in %0d cycles of a stream with nothing else running",
           direct_st_wait_at.size()));
    if (responses.size() != 16 || direct_st_at.size() != 16 || direct_st_data.size() != 16)
      fail("lsu_st_rsp_valid_o", $sformatf("direct tile: %0d requests, %0d responses seen, %0d taken, expected 16",
           direct_st_at.size(), responses.size(), direct_st_data.size()));
    else begin
      /*verilator unroll_disable*/
      for (int k = 1; k < 16; k++)
        if (direct_st_at[k] != direct_st_at[k - 1] + 1)
          fail("lsu_st_req_ready_o", $sformatf("direct tile: store request %0d taken %0d cycles after the one before",
               k, direct_st_at[k] - direct_st_at[k - 1]));
      /*verilator unroll_disable*/
      for (int k = 0; k < 16; k++)
        if (responses[k] - direct_st_at[k] + 1 != 4)
          fail("lsu_st_rsp_valid_o", $sformatf("direct tile: store response %0d valid from cycle %0d after its request, expected 4",
               k, responses[k] - direct_st_at[k] + 1));
      /*verilator unroll_disable*/
      for (int k = 0; k < 16; k++)
        if (direct_st_data[k] !== values[k])
          fail("lsu_st_rsp_data_o", $sformatf("direct tile stream: store response %0d %h, expected %h", k, direct_st_data[k],
               values[k]));
    end
  endtask

  // LOAD AHEAD OF A PREAD
  // Lane reads hold bank 1, and bank 2 when the load queue holds loads of bank 2 ahead. In each
  // round a store read of a v16 word on bank 1 is taken, then a load of that word, then its PREAD,
  // with zero, one or two loads to bank 2 ahead of the load. The load waits for the store read, and
  // a store read on bank 1 just before the round leaves the next store or permute read tie there to
  // the PREAD, so only the PREAD's own wait keeps it behind the load. The store read must return the
  // old word and the PREAD the new one. The 42 rounds meet every place of the load in its queue
  // with every one of the 14 permute read entries.
  task automatic direct_load_before_pread(ref bit [63:0] values [32]);
    bit [63:0] old;
    int row;
    int ahead;
    int other;
    int pointer_row;
    int errors_before;
    longint unsigned entered;
    longint unsigned busy_until;
    errors_before = errors;
    /*verilator unroll_disable*/
    for (int round = 0; round < 42; round++) begin
      row = 4 * (round % 8);
      ahead = round % 3;
      old = values[row];

      // pointer of bank 1 to the permute read
      direct_clear_records();
      direct_st_data.delete();
      pointer_row = 4 * ((round + 1) % 8);
      direct_st_queue.push_back(word_address(16, pointer_row));
      tick(3);

      // hold, store read, loads
      /*verilator unroll_disable*/
      for (int k = 0; k < 20; k++) begin
        direct_rd0_queue.push_back(direct_hold_word(1, k));
        if (ahead > 0)
          direct_rd1_queue.push_back(direct_hold_word(2, k));
      end
      tick(3);
      direct_st_queue.push_back(word_address(16, row));
      /*verilator unroll_disable*/
      for (int a = 0; a < ahead; a++) begin
        other = 4 * ((round + a) % 8) + 1;
        values[other] = random64();
        direct_load(16, other, values[other]);
      end
      tick(1);
      values[row] = random64();
      direct_load(16, row, values[row]);
      while (direct_ld_queue.size() != 0)
        tick(1);
      direct_cmd_queue.push_back(direct_pread(16, row));
      direct_idle(100, "load ahead of a PREAD");

      entered = direct_pop_at.size() != 0 ? direct_pop_at[0] : 0;
      busy_until = direct_rd0_at[direct_rd0_at.size() - 1] + 1;
      if (entered == 0 || entered > busy_until)
        fail("bench", $sformatf("load ahead of a PREAD, round %0d: PREAD entered in cycle %0d, after bank 1 came free in %0d",
             round, entered, busy_until));
      if (direct_st_data.size() != 2 || direct_st_data[0] !== values[pointer_row] || direct_st_data[1] !== old)
        fail("lsu_st_rsp_data_o", $sformatf("direct tile, round %0d with %0d loads ahead: %0d store responses, the second %h, expected the old word %h",
             round, ahead, direct_st_data.size(), direct_st_data.size() > 1 ? direct_st_data[1] : 64'd0, old));
      if (direct_src_seen.size() != 1 || direct_src_seen[0] !== values[row])
        fail("xbar_src_data_o", $sformatf("direct tile, round %0d with %0d loads ahead: PREAD of v16 row %0d gave %h, expected the loaded %h (old %h)",
             round, ahead, row, direct_src_seen.size() != 0 ? direct_src_seen[0] : 64'd0, values[row], old));
      if (errors != errors_before)
        break;
    end
  endtask

  // LANE-READ TIES
  // v16 row r is in bank (r + 1) mod 4. A lone read of row 20 on port D leaves the pointer of bank 1
  // with the other port, O. D then reads rows 0, 4 and 8 in cycles 0, 1 and 2, and O reads row 12 in
  // cycle 0 and row 16 in cycle 2. The queues are equal in cycle 1, so the pointer gives bank 1 to O.
  // D's row 0 is alone in cycle 2. In cycle 3 D has two reads queued against O's one while the pointer
  // still favours O, so D's row 4 must go first. The queues are equal again in cycle 4, and O's row 16
  // goes ahead of D's row 8. Bank 1 performs one read a cycle, so the order of the responses is the
  // order of the grants.
  task automatic direct_lane_read_tie(int deep, ref bit [63:0] values [32]);
    longint unsigned at [2][$];
    longint unsigned answered [2][$];
    bit [63:0] data [2][$];
    int rows [2][$];
    int order [5][2];
    string reason [4];
    string label;
    int other;
    other = 1 - deep;
    label = $sformatf("ex_rd%0d deeper against the pointer", deep);
    order = '{'{other, 0}, '{deep, 0}, '{deep, 1}, '{other, 1}, '{deep, 2}};
    reason[0] = $sformatf("equal queues in cycle 1, where the pointer favours ex_rd%0d", other);
    reason[1] = $sformatf("ex_rd%0d alone on bank 1 in cycle 2", deep);
    reason[2] = $sformatf("ex_rd%0d with two reads queued against one in cycle 3, where the pointer favours ex_rd%0d",
                          deep, other);
    reason[3] = $sformatf("equal queues in cycle 4, where the pointer favours ex_rd%0d", other);

    // pointer of bank 1 to the other port
    if (deep == 0)
      direct_rd0_queue.push_back(word_address(16, 20));
    else
      direct_rd1_queue.push_back(word_address(16, 20));
    direct_idle(50, label);

    direct_clear_records();
    direct_rd0_data.delete();
    direct_rd1_data.delete();
    rows[deep] = '{0, 4, 8};
    rows[other] = '{12, 16};
    /*verilator unroll_disable*/
    foreach (rows[deep][k])
      if (deep == 0)
        direct_rd0_queue.push_back(word_address(16, rows[deep][k]));
      else
        direct_rd1_queue.push_back(word_address(16, rows[deep][k]));
    if (other == 0)
      direct_rd0_queue.push_back(word_address(16, rows[other][0]));
    else
      direct_rd1_queue.push_back(word_address(16, rows[other][0]));
    tick(2);
    if (other == 0)
      direct_rd0_queue.push_back(word_address(16, rows[other][1]));
    else
      direct_rd1_queue.push_back(word_address(16, rows[other][1]));
    direct_idle(50, label);

    at[0] = direct_rd0_at;
    at[1] = direct_rd1_at;
    answered[0] = direct_rd0_rsp_at;
    answered[1] = direct_rd1_rsp_at;
    data[0] = direct_rd0_data;
    data[1] = direct_rd1_data;
    if (at[deep].size() != 3 || at[other].size() != 2 || at[deep][1] != at[deep][0] + 1
        || at[deep][2] != at[deep][0] + 2 || at[other][0] != at[deep][0] || at[other][1] != at[deep][0] + 2) begin
      fail("bench", $sformatf("direct tile, %s: handshakes not in cycles 0, 1, 2 and 0, 2, so the case proves nothing", label));
      return;
    end
    if (answered[deep].size() != 3 || answered[other].size() != 2) begin
      fail($sformatf("ex_rd%0d_rsp_valid_o", deep), $sformatf("direct tile, %s: %0d of 3 and %0d of 2 responses", label,
           answered[deep].size(), answered[other].size()));
      return;
    end
    $display("direct tile %s: responses of ex_rd%0d in cycles %0d, %0d, %0d and of ex_rd%0d in %0d, %0d after the first handshake",
             label, deep, answered[deep][0] - at[deep][0], answered[deep][1] - at[deep][0], answered[deep][2] - at[deep][0],
             other, answered[other][0] - at[deep][0], answered[other][1] - at[deep][0]);
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++)
      if (answered[order[k][0]][order[k][1]] >= answered[order[k + 1][0]][order[k + 1][1]])
        fail($sformatf("ex_rd%0d_rsp_valid_o", order[k][0]),
             $sformatf("direct tile, %s: ex_rd%0d read of v16 row %0d answered in cycle %0d, not before the ex_rd%0d read of row %0d in cycle %0d (%s)",
                       label, order[k][0], rows[order[k][0]][order[k][1]], answered[order[k][0]][order[k][1]] - at[deep][0],
                       order[k + 1][0], rows[order[k + 1][0]][order[k + 1][1]],
                       answered[order[k + 1][0]][order[k + 1][1]] - at[deep][0], reason[k]));
    /*verilator unroll_disable*/
    for (int port = 0; port < 2; port++)
      foreach (data[port][k])
        if (data[port][k] !== values[rows[port][k]])
          fail($sformatf("ex_rd%0d_rsp_data_o", port), $sformatf("direct tile, %s: read of v16 row %0d gave %h, expected %h",
               label, rows[port][k], data[port][k], values[rows[port][k]]));
  endtask

  // RIVALS ON BANK 1
  // A lane write of v16 row 4, a store read of row 8, a crossbar element for row 16, or a load write
  // of row 12 with the lane write, all on bank 1. The crossbar element is taken early with the
  // commands and waits for the bank. The others are pushed so that their handshakes fall in x - 1.
  function automatic string direct_rival_name(int rival);
    string names [5];
    names = '{"no rival", "a lane write", "a store read", "a crossbar element", "a load write and a lane write"};
    return names[rival];
  endfunction

  task automatic direct_early_rival(int rival, ref bit [63:0] values [32]);
    if (rival == 3) begin
      values[16] = random64();
      direct_dst_queue.push_back({1'b1, word_address(16, 16), values[16]});
    end
  endtask

  task automatic direct_late_rivals(int rival, ref bit [63:0] values [32]);
    if (rival == 1 || rival == 4) begin
      values[4] = random64();
      direct_wr_queue.push_back({word_address(16, 4), values[4]});
    end
    if (rival == 2)
      direct_st_queue.push_back(word_address(16, 8));
    if (rival == 4) begin
      values[12] = random64();
      direct_load(16, 12, values[12]);
    end
  endtask

  // A lone PREAD of row 20 leaves the pointer of bank 1 with the store read, so that only the
  // permute read's priority keeps the store read behind.
  task automatic direct_pointer_to_store(int rival, string label);
    if (rival == 2) begin
      direct_cmd_queue.push_back(direct_pread(16, 20));
      direct_idle(50, label);
    end
  endtask

  function automatic bit direct_rivals_in_place(int rival, longint unsigned free_at);
    bit in_place;
    in_place = 1'b1;
    if (rival == 1 || rival == 4)
      in_place &= direct_wr_at.size() == 1 && direct_wr_at[0] + 1 == free_at;
    if (rival == 2)
      in_place &= direct_st_at.size() == 1 && direct_st_at[0] + 1 == free_at;
    if (rival == 3)
      in_place &= direct_dst_at.size() == 1 && direct_dst_at[0] + 3 <= free_at;
    if (rival == 4)
      in_place &= direct_ld_at.size() == 1 && direct_ld_at[0] + 1 == free_at;
    return in_place;
  endfunction

  task automatic direct_rival_results(int rival, string label, longint unsigned free_at, ref bit [63:0] values [32]);
    if (rival == 2) begin
      if (direct_st_rsp_at.size() != 1 || direct_st_data.size() != 1)
        fail("lsu_st_rsp_valid_o", $sformatf("direct tile, %s: %0d of 1 store responses", label, direct_st_rsp_at.size()));
      else begin
        $display("direct tile %s: store response from cycle %0d after its handshake", label,
                 direct_st_rsp_at[0] - direct_st_at[0]);
        if (direct_st_rsp_at[0] != direct_st_at[0] + 5)
          fail("lsu_st_rsp_valid_o", $sformatf("direct tile, %s: store response from cycle %0d after its handshake, expected 5",
               label, direct_st_rsp_at[0] - direct_st_at[0]));
        if (direct_st_data[0] !== values[8])
          fail("lsu_st_rsp_data_o", $sformatf("direct tile, %s: store read of v16 row 8 gave %h, expected %h", label,
               direct_st_data[0], values[8]));
      end
    end
    if (rival == 3) begin
      if (direct_done_at.size() != 1)
        fail("sts_xbar_done_o", $sformatf("direct tile, %s: %0d of 1 pulses for the crossbar element", label,
             direct_done_at.size()));
      else begin
        $display("direct tile %s: crossbar element reported in cycle x + %0d", label, direct_done_at[0] - free_at);
        if (direct_done_at[0] < free_at + 2)
          fail("sts_xbar_done_o", $sformatf("direct tile, %s: crossbar element reported in cycle x + %0d, so it was written in x, ahead of the PREAD",
               label, direct_done_at[0] - free_at));
      end
      direct_expect(16, 16, values[16], "from the crossbar element behind the PREAD");
    end
    if (rival == 1 || rival == 4)
      direct_expect(16, 4, values[4], "from the lane write behind the PREAD");
    if (rival == 4)
      direct_expect(16, 12, values[12], "from the load write ahead of the PREAD");
  endtask

  // OLDEST PERMUTE READ FIRST
  // Six ex_rd0 reads hold bank 1 until cycle x - 1. A PREAD of v16 row 0 (bank 1) enters the empty
  // permute read entries in x - 5 and waits. In x - 1 it is the oldest entry, waits and is not
  // granted, was pushed four cycles back and has no same-word wait, so in x it goes ahead of the
  // lane write, the store read or the crossbar element, but not of the load write. Run 0 has no
  // rival and gives the cycle after x in which the PREAD's element leaves on xbar_src (x + 3). A
  // single rival must leave it there. A load write and a lane write together move it one cycle
  // later: the load first, then the PREAD, then the lane write. The store read is performed in
  // x + 1 and answers from cycle 5 after its handshake, not 4.
  task automatic direct_permute_read_first(int rival, ref bit [63:0] values [32], inout longint unsigned alone);
    string label;
    longint unsigned free_at;
    longint unsigned left;
    longint unsigned expected;
    label = $sformatf("oldest PREAD refused once, then %s on its bank", direct_rival_name(rival));
    direct_pointer_to_store(rival, label);

    direct_clear_records();
    direct_st_data.delete();
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++)
      direct_rd0_queue.push_back(direct_hold_word(1, k));
    tick(2);
    direct_cmd_queue.push_back(direct_pread(16, 0));
    direct_early_rival(rival, values);
    while (direct_rd0_queue.size() > 1)
      tick(1);
    direct_late_rivals(rival, values);
    direct_wait(direct_src_at, 1, 50, "PREAD results");
    direct_idle(50, label);

    if (direct_rd0_at.size() != 6 || direct_pop_at.size() != 1 || direct_sent_at.size() != 1 || direct_src_at.size() != 1) begin
      fail("bench", $sformatf("direct tile, %s: %0d lane reads, %0d commands entered, %0d results", label,
           direct_rd0_at.size(), direct_pop_at.size(), direct_src_at.size()));
      return;
    end
    direct_check_bank_hold(label, direct_sent_at[0]);
    free_at = direct_rd0_at[5] + 2;
    if (direct_pop_at[0] + 2 > free_at || !direct_rivals_in_place(rival, free_at)) begin
      fail("bench", $sformatf("direct tile, %s: PREAD entered in cycle x - %0d, rivals not in place, so the case proves nothing",
           label, free_at - direct_pop_at[0] + 1));
      return;
    end

    left = direct_src_at[0] - free_at;
    if (rival == 0) begin
      alone = left;
      $display("direct tile %s: PREAD entered in cycle x - %0d, element on xbar_src in cycle x + %0d", label,
               free_at - direct_pop_at[0] + 1, left);
      if (left != 3)
        fail("xbar_src_valid_o", $sformatf("direct tile, %s: element in cycle x + %0d, expected x + 3 for a read performed in x",
             label, left));
    end else begin
      expected = alone + longint'(rival == 4);
      $display("direct tile %s: element on xbar_src in cycle x + %0d, x + %0d without a rival", label, left, alone);
      if (left != expected)
        fail("xbar_src_valid_o", $sformatf("direct tile, %s: element in cycle x + %0d, expected x + %0d", label, left, expected));
    end
    if (direct_src_seen[0] !== values[0])
      fail("xbar_src_data_o", $sformatf("direct tile, %s: PREAD of v16 row 0 gave %h, expected %h", label, direct_src_seen[0],
           values[0]));
    direct_rival_results(rival, label, free_at, values);
  endtask

  // PERMUTE READ IN ITS COMPARE CYCLE
  // Six ex_rd0 reads hold bank 1 until cycle x - 1. A lane write of v16 row 0 waits for bank 1 from
  // x - 3 or earlier, and a PREAD of row 0 enters in x - 2, so that its compare in x - 1 finds the
  // write. The PREAD is not yet certain to ask in x, so the write is performed in x, and the PREAD,
  // which waits for it, in x + 1. Its element leaves in x + 4 with the new word. Keeping bank 1 for
  // the PREAD in x would leave the bank idle and move the element to x + 5.
  task automatic direct_permute_read_in_compare(ref bit [63:0] values [32]);
    string label;
    longint unsigned free_at;
    longint unsigned left;
    label = "PREAD in its compare cycle behind a lane write of its word";
    direct_clear_records();
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++)
      direct_rd0_queue.push_back(direct_hold_word(1, k));
    tick(2);
    values[0] = random64();
    direct_wr_queue.push_back({word_address(16, 0), values[0]});
    tick(3);
    direct_cmd_queue.push_back(direct_pread(16, 0));
    direct_wait(direct_src_at, 1, 50, "PREAD results");
    direct_idle(50, label);

    if (direct_rd0_at.size() != 6 || direct_wr_at.size() != 1 || direct_pop_at.size() != 1 || direct_src_at.size() != 1) begin
      fail("bench", $sformatf("direct tile, %s: %0d lane reads, %0d lane writes, %0d commands entered, %0d results", label,
           direct_rd0_at.size(), direct_wr_at.size(), direct_pop_at.size(), direct_src_at.size()));
      return;
    end
    direct_check_bank_hold(label, direct_wr_at[0]);
    free_at = direct_rd0_at[5] + 2;
    if (direct_pop_at[0] + 1 != free_at || direct_wr_at[0] + 3 > free_at) begin
      fail("bench", $sformatf("direct tile, %s: PREAD entered in cycle x - %0d, lane write taken in x - %0d, so the case proves nothing",
           label, free_at - direct_pop_at[0] + 1, free_at - direct_wr_at[0]));
      return;
    end
    left = direct_src_at[0] - free_at;
    $display("direct tile %s: element on xbar_src in cycle x + %0d", label, left);
    if (left != 4)
      fail("xbar_src_valid_o", $sformatf("direct tile, %s: element in cycle x + %0d, expected x + 4 behind the write performed in x",
           label, left));
    if (direct_src_seen[0] !== values[0])
      fail("xbar_src_data_o", $sformatf("direct tile, %s: PREAD of v16 row 0 gave %h, expected the written %h", label,
           direct_src_seen[0], values[0]));
  endtask

  // SECOND OLDEST PERMUTE READ FIRST
  // Ten ex_rd0 reads hold bank 1 until cycle x - 1, and the crossbar takes nothing at first. PREADs
  // of v16 rows 3, 1 and 2 (banks 0, 2 and 3) are performed at once. The first two results fill the
  // crossbar's source buffer, and the third, A, stays the oldest entry with its result in. B, a
  // PREAD of row 0 (bank 1), enters by x - 3 and waits as the second oldest entry. The crossbar
  // takes its first element in x - 1, so A leaves the entries in x and is still the oldest in
  // x - 1. In x - 1 B waits and is not granted, its compare is done, the oldest has had its bank
  // and a data register is free, so in x B goes ahead of the lane write, the store read or the
  // crossbar element. Its element then leaves in x + 3, as with no rival. If B had no priority,
  // the rival would take x, and B, the oldest from x + 1, would be performed then and leave in
  // x + 4. The store read answers from cycle 5 after its handshake.
  task automatic direct_second_permute_read_first(int rival, ref bit [63:0] values [32], inout longint unsigned alone);
    int rows [4];
    string label;
    longint unsigned free_at;
    longint unsigned left;
    rows = '{3, 1, 2, 0};
    label = $sformatf("second oldest PREAD behind the oldest's grant, then %s on its bank", direct_rival_name(rival));
    direct_pointer_to_store(rival, label);

    direct_clear_records();
    direct_st_data.delete();
    direct_src_ready = 1'b0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 10; k++)
      direct_rd0_queue.push_back(direct_hold_word(1, k));
    tick(2);
    /*verilator unroll_disable*/
    foreach (rows[k])
      direct_cmd_queue.push_back(direct_pread(16, rows[k]));
    direct_early_rival(rival, values);
    while (direct_rd0_queue.size() > 1)
      tick(1);
    direct_late_rivals(rival, values);
    tick(1);
    direct_src_ready = 1'b1;
    direct_wait(direct_src_at, 4, 50, "PREAD results");
    direct_idle(50, label);

    if (direct_rd0_at.size() != 10 || direct_pop_at.size() != 4 || direct_sent_at.size() != 4 || direct_src_at.size() != 4) begin
      fail("bench", $sformatf("direct tile, %s: %0d lane reads, %0d commands entered, %0d results", label,
           direct_rd0_at.size(), direct_pop_at.size(), direct_src_at.size()));
      return;
    end
    direct_check_bank_hold(label, direct_sent_at[0]);
    free_at = direct_rd0_at[9] + 2;
    if (direct_pop_at[3] + 2 > free_at || direct_src_at[0] + 1 != free_at || !direct_rivals_in_place(rival, free_at)) begin
      fail("bench", $sformatf("direct tile, %s: B entered in cycle x - %0d, first element in x - %0d, rivals not in place, so the case proves nothing",
           label, free_at - direct_pop_at[3] + 1, free_at - direct_src_at[0]));
      return;
    end

    left = direct_src_at[3] - free_at;
    $display("direct tile %s: B entered in cycle x - %0d, elements in x - 1, x + %0d, x + %0d, B's in x + %0d", label,
             free_at - direct_pop_at[3] + 1, direct_src_at[1] - free_at, direct_src_at[2] - free_at, left);
    if (rival == 0) begin
      alone = left;
      if (left != 3)
        fail("xbar_src_valid_o", $sformatf("direct tile, %s: B's element in cycle x + %0d, expected x + 3 for a read performed in x",
             label, left));
    end else if (left != alone)
      fail("xbar_src_valid_o", $sformatf("direct tile, %s: B's element in cycle x + %0d, expected x + %0d as with no rival",
           label, left, alone));
    /*verilator unroll_disable*/
    foreach (rows[k])
      if (direct_src_seen[k] !== values[rows[k]])
        fail("xbar_src_data_o", $sformatf("direct tile, %s: result %0d (v16 row %0d) %h, expected %h", label, k, rows[k],
             direct_src_seen[k], values[rows[k]]));
    direct_rival_results(rival, label, free_at, values);
  endtask

  // SECOND OLDEST WITHOUT A DATA REGISTER
  // The crossbar takes nothing until x + 4. PREADs of v16 rows 2 and 6 fill its source buffer. A
  // (row 1, bank 2) waits behind ex_rd1 reads until x - 1, and B (row 0, bank 1) behind ex_rd0 reads
  // until x. Five younger PREADs on bank 0, the first bank after A's in the order of the registers,
  // take five of the six data registers, and A takes the last in x - 1. B is then the oldest waiting entry with no register free in x, so it cannot
  // ask for bank 1, and a crossbar element for row 16, waiting on bank 1, is written in x and
  // reported in x + 1. Keeping bank 1 for B would hold the element until a result leaves.
  task automatic direct_second_without_register(ref bit [63:0] values [32]);
    int rows [9];
    string label;
    longint unsigned free_at;
    rows = '{2, 6, 1, 0, 3, 7, 11, 15, 19};
    label = "second oldest PREAD without a free data register, a crossbar element on its bank";
    direct_clear_records();
    direct_src_ready = 1'b0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      direct_rd0_queue.push_back(direct_hold_word(1, k));
      if (k < 15)
        direct_rd1_queue.push_back(direct_hold_word(2, k));
    end
    tick(2);
    /*verilator unroll_disable*/
    foreach (rows[k])
      direct_cmd_queue.push_back(direct_pread(16, rows[k]));
    values[16] = random64();
    direct_dst_queue.push_back({1'b1, word_address(16, 16), values[16]});
    while (direct_rd0_queue.size() != 0)
      tick(1);
    tick(5);
    direct_src_ready = 1'b1;
    direct_wait(direct_src_at, 9, 50, "PREAD results");
    direct_idle(50, label);

    if (direct_rd0_at.size() != 16 || direct_rd1_at.size() != 15 || direct_pop_at.size() != 9 || direct_src_at.size() != 9
        || direct_dst_at.size() != 1) begin
      fail("bench", $sformatf("direct tile, %s: %0d and %0d lane reads, %0d commands entered, %0d results, %0d elements", label,
           direct_rd0_at.size(), direct_rd1_at.size(), direct_pop_at.size(), direct_src_at.size(), direct_dst_at.size()));
      return;
    end
    direct_check_bank_hold(label, direct_sent_at[0]);
    free_at = direct_rd0_at[15] + 2;
    if (direct_rd1_at[14] + 3 != free_at || direct_pop_at[8] + 2 > free_at || direct_dst_at[0] + 3 > free_at
        || direct_src_at[0] < free_at + 4) begin
      fail("bench", $sformatf("direct tile, %s: bank 2 free from x - %0d, last PREAD entered in x - %0d, element taken in x - %0d, first result in x + %0d, so the case proves nothing",
           label, free_at - direct_rd1_at[14] - 2, free_at - direct_pop_at[8] + 1, free_at - direct_dst_at[0],
           direct_src_at[0] - free_at));
      return;
    end
    if (direct_done_at.size() != 1)
      fail("sts_xbar_done_o", $sformatf("direct tile, %s: %0d of 1 pulses for the crossbar element", label, direct_done_at.size()));
    else begin
      $display("direct tile %s: crossbar element reported in cycle x + %0d, first result in x + %0d", label,
               direct_done_at[0] - free_at, direct_src_at[0] - free_at);
      if (direct_done_at[0] != free_at + 1)
        fail("sts_xbar_done_o", $sformatf("direct tile, %s: crossbar element reported in cycle x + %0d, expected x + 1 for a write in x",
             label, direct_done_at[0] - free_at));
    end
    /*verilator unroll_disable*/
    foreach (rows[k])
      if (direct_src_seen[k] !== values[rows[k]])
        fail("xbar_src_data_o", $sformatf("direct tile, %s: result %0d (v16 row %0d) %h, expected %h", label, k, rows[k],
             direct_src_seen[k], values[rows[k]]));
    direct_expect(16, 16, values[16], "from the crossbar element");
  endtask

  // STORE AND PERMUTE READ TURNS
  // Eight ex_rd0 reads hold bank 1 until cycle x - 1, and sixteen ex_rd1 reads hold bank 2 until
  // cycle y - 1, at least x + 5. PREADs of v16 rows 1 (A, bank 2), 0 (B) and 4 (C) enter in that
  // order, and store reads of rows 8, 12 and 16 are taken. All but A are on bank 1, and all are in
  // place by x - 1. A is the oldest entry and still waits for bank 2, so neither B nor C is kept
  // on bank 1, and every tie there goes by the pointer. A lone PREAD on bank 1 first leaves the
  // pointer with the store read. Bank 1 then performs row 8 in x, B in x + 1, row 12 in x + 2, C in x + 3
  // and row 16 in x + 4, and the store responses come in x + 3, x + 5 and x + 7. A is performed
  // in y, and the three elements leave in order in y + 3, y + 4 and y + 5.
  task automatic direct_store_permute_read_turns(ref bit [63:0] values [32]);
    int reads [3];
    int stores [3];
    int performed [3];
    string reason [3];
    string label;
    longint unsigned free_at;
    longint unsigned other_free_at;
    longint seen;
    reads = '{1, 0, 4};
    stores = '{8, 12, 16};
    performed = '{0, 2, 4};
    reason[0] = "which wins the tie with B there, because the pointer favours the store read";
    reason[1] = "after B has won the tie in x + 1";
    reason[2] = "after C has won the tie in x + 3";
    label = "store reads and younger PREADs taking turns on bank 1";

    // pointer of bank 1 to the store read
    direct_cmd_queue.push_back(direct_pread(16, 20));
    direct_idle(50, label);

    // hold banks 1 and 2, then the reads
    direct_clear_records();
    direct_st_data.delete();
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      if (k < 8)
        direct_rd0_queue.push_back(direct_hold_word(1, k));
      direct_rd1_queue.push_back(direct_hold_word(2, k));
    end
    tick(2);
    /*verilator unroll_disable*/
    foreach (reads[k])
      direct_cmd_queue.push_back(direct_pread(16, reads[k]));
    /*verilator unroll_disable*/
    foreach (stores[k])
      direct_st_queue.push_back(word_address(16, stores[k]));
    direct_wait(direct_src_at, 3, 80, "PREAD results");
    direct_idle(50, label);

    if (direct_rd0_at.size() != 8 || direct_rd1_at.size() != 16 || direct_pop_at.size() != 3 || direct_st_at.size() != 3
        || direct_src_at.size() != 3 || direct_st_rsp_at.size() != 3 || direct_st_data.size() != 3) begin
      fail("bench", $sformatf("direct tile, %s: %0d and %0d lane reads, %0d commands entered, %0d store reads, %0d results, %0d store responses",
           label, direct_rd0_at.size(), direct_rd1_at.size(), direct_pop_at.size(), direct_st_at.size(),
           direct_src_at.size(), direct_st_rsp_at.size()));
      return;
    end
    direct_check_bank_hold(label, direct_sent_at[0]);
    free_at = direct_rd0_at[7] + 2;
    other_free_at = direct_rd1_at[15] + 2;
    if (direct_rd1_at[0] + 1 >= direct_sent_at[0] || direct_rd1_at[15] != direct_rd1_at[0] + 15
        || other_free_at < free_at + 5 || direct_pop_at[2] + 2 > free_at || direct_st_at[2] + 1 > free_at) begin
      fail("bench", $sformatf("direct tile, %s: bank 2 free from x + %0d, C entered in x - %0d, last store read taken in x - %0d, so the case proves nothing",
           label, longint'(other_free_at) - longint'(free_at), longint'(free_at) - longint'(direct_pop_at[2]) + 1,
           longint'(free_at) - longint'(direct_st_at[2])));
      return;
    end

    $display("direct tile %s: bank 2 free from x + %0d (y), store responses in x + %0d, x + %0d, x + %0d, elements in y + %0d, y + %0d, y + %0d",
             label, other_free_at - free_at, longint'(direct_st_rsp_at[0]) - longint'(free_at),
             longint'(direct_st_rsp_at[1]) - longint'(free_at), longint'(direct_st_rsp_at[2]) - longint'(free_at),
             longint'(direct_src_at[0]) - longint'(other_free_at), longint'(direct_src_at[1]) - longint'(other_free_at),
             longint'(direct_src_at[2]) - longint'(other_free_at));
    /*verilator unroll_disable*/
    foreach (stores[k]) begin
      seen = longint'(direct_st_rsp_at[k]) - longint'(free_at);
      if (seen != performed[k] + 3)
        fail("lsu_st_rsp_valid_o", $sformatf("direct tile, %s: store response for v16 row %0d in cycle x + %0d, expected x + %0d for the read performed in %s, %s",
             label, stores[k], seen, performed[k] + 3, k == 0 ? "x" : $sformatf("x + %0d", performed[k]), reason[k]));
      if (direct_st_data[k] !== values[stores[k]])
        fail("lsu_st_rsp_data_o", $sformatf("direct tile, %s: store read of v16 row %0d gave %h, expected %h", label, stores[k],
             direct_st_data[k], values[stores[k]]));
    end
    /*verilator unroll_disable*/
    foreach (reads[k]) begin
      seen = longint'(direct_src_at[k]) - longint'(other_free_at);
      if (seen != k + 3)
        fail("xbar_src_valid_o", $sformatf("direct tile, %s: element %0d (v16 row %0d) in cycle y + %0d, expected y + %0d, in order from A's read in y",
             label, k, reads[k], seen, k + 3));
      if (direct_src_seen[k] !== values[reads[k]])
        fail("xbar_src_data_o", $sformatf("direct tile, %s: result %0d (v16 row %0d) %h, expected %h", label, k, reads[k],
             direct_src_seen[k], values[reads[k]]));
    end
  endtask

  // PAIRS ON ONE BANK
  // Two ports of one priority stream to different words of bank 2, every response ready: ex_wr
  // writes v1 rows 1, 5, ... 29 while lsu_ld writes v2 rows 0, 4, ... 28, 200 writes each, then
  // ex_rd0 and ex_rd1 read the same words, 200 reads each. The round robin gives bank 2 to the two
  // in turn. Nothing else runs, so every cycle in which one of the two is held with valid high and
  // ready low must be reported as a stall in the next cycle, and no other: the held port's oldest
  // request can only have lost bank 2 to the other port, in that cycle or the one before.
  function automatic void direct_judge_pair(string label, longint unsigned at_a [$], longint unsigned at_b [$],
                                            longint unsigned wait_a [$], longint unsigned wait_b [$]);
    bit expected [longint unsigned];
    longint unsigned first;
    longint unsigned last;
    int held;
    if (at_a.size() != 200 || at_b.size() != 200) begin
      fail("bench", $sformatf("direct tile, %s: %0d and %0d of 200 handshakes", label, at_a.size(), at_b.size()));
      return;
    end
    first = at_a[0] < at_b[0] ? at_a[0] : at_b[0];
    last = at_a[199] > at_b[199] ? at_a[199] : at_b[199];
    held = 0;
    for (longint unsigned t = first; t <= last + 4; t++) begin
      expected[t] = cycle_in(wait_a, t) || cycle_in(wait_b, t);
      held += int'(expected[t]);
    end
    $display("direct tile %s: handshakes in cycles %0d to %0d, a port held in %0d of those %0d cycles",
             label, first, last, held, last - first + 1);
    if (held == 0)
      fail("bench", $sformatf("direct tile, %s: no port was held, so the stall report was not exercised", label));
    direct_judge_stalls(label, expected, first, last + 4);
  endfunction

  task automatic direct_pair_streams();
    bit [63:0] words [2][8];
    bit [63:0] data;
    direct_clear_records();
    /*verilator unroll_disable*/
    for (int k = 0; k < 200; k++) begin
      data = random64();
      words[0][k % 8] = data;
      direct_wr_queue.push_back({word_address(1, 1 + 4 * (k % 8)), data});
      data = random64();
      words[1][k % 8] = data;
      direct_ld_queue.push_back({word_address(2, 4 * (k % 8)), data});
    end
    direct_idle(1000, "ex_wr and lsu_ld streams");
    direct_judge_pair("ex_wr and lsu_ld streams on bank 2", direct_wr_at, direct_ld_at, direct_wr_wait_at,
                      direct_ld_wait_at);

    direct_clear_records();
    direct_rd0_data.delete();
    direct_rd1_data.delete();
    /*verilator unroll_disable*/
    for (int k = 0; k < 200; k++) begin
      direct_rd0_queue.push_back(word_address(1, 1 + 4 * (k % 8)));
      direct_rd1_queue.push_back(word_address(2, 4 * (k % 8)));
    end
    direct_idle(1000, "ex_rd0 and ex_rd1 streams");
    direct_judge_pair("ex_rd0 and ex_rd1 streams on bank 2", direct_rd0_at, direct_rd1_at, direct_rd0_wait_at,
                      direct_rd1_wait_at);
    if (direct_rd0_data.size() != 200 || direct_rd1_data.size() != 200)
      fail("ex_rd0_rsp_valid_o", $sformatf("direct tile pair streams: %0d and %0d of 200 responses", direct_rd0_data.size(),
           direct_rd1_data.size()));
    else begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 200; k++) begin
        if (direct_rd0_data[k] !== words[0][k % 8])
          fail("ex_rd0_rsp_data_o", $sformatf("direct tile pair streams: read %0d of v1 row %0d %h, expected %h", k,
               1 + 4 * (k % 8), direct_rd0_data[k], words[0][k % 8]));
        if (direct_rd1_data[k] !== words[1][k % 8])
          fail("ex_rd1_rsp_data_o", $sformatf("direct tile pair streams: read %0d of v2 row %0d %h, expected %h", k,
               4 * (k % 8), direct_rd1_data[k], words[1][k % 8]));
      end
    end
  endtask

  task automatic direct_tile_cases();
    bit [63:0] values [32];
    longint unsigned alone;
    longint unsigned second_alone;
    direct_start();
    /*verilator unroll_disable*/
    for (int w = 0; w < 32; w++) begin
      values[w] = random64();
      direct_load(16, w, values[w]);
      direct_load(0, w, random64());
    end
    direct_idle(200, "loads");
    direct_write_queue_order();
    direct_write_back_turns();
    /*verilator unroll_disable*/
    for (int position = 0; position < 14; position++)
      direct_read_window(position, values);
    direct_credit_burst(values);
    direct_stall_rules(values);
    direct_store_late_behind_oldest(values);
    direct_permute_read_late_behind_oldest(values);
    direct_store_behind_write(values);
    direct_permute_read_behind_write(values);
    direct_load_held_by_word_order(values);
    direct_read_granted_while_held(0, values);
    direct_read_granted_while_held(1, values);
    direct_store_stream(values);
    direct_load_before_pread(values);
    direct_lane_read_tie(0, values);
    direct_lane_read_tie(1, values);
    /*verilator unroll_disable*/
    for (int rival = 0; rival < 5; rival++)
      direct_permute_read_first(rival, values, alone);
    direct_permute_read_in_compare(values);
    /*verilator unroll_disable*/
    for (int rival = 0; rival < 4; rival++)
      direct_second_permute_read_first(rival, values, second_alone);
    direct_second_without_register(values);
    direct_store_permute_read_turns(values);
    direct_pair_streams();
    direct_clock_on = 1'b0;
  endtask

  // MAIN
  initial begin
    longint unsigned started;
    bit [31:0] identity;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fail_lines=%d", fail_lines));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random64());
    void'($urandom(seed));
    model = new();
    /*verilator unroll_disable*/
    for (int c = 0; c < read_channels; c++) begin
      rd_req_valid[c] = '0;
      rd_req_addr[c] = '0;
      rd_rsp_ready[c] = '1;
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < write_channels; c++) begin
      wr_valid[c] = '0;
      wr_addr[c] = '0;
      wr_data[c] = '0;
    end
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    reset_both();
    ahb_read(REG_ID, identity);
    num_slots = identity[7:0];
    if (identity !== ID_VALUE)
      fail("ahb_hrdata_o", $sformatf("ID 0x%08h, expected 0x%08h", identity, ID_VALUE));
    started = cycle;

    case (test_name)
      "smoke":    test_smoke();
      "slides":   test_slides();
      "gather":   test_gather();
      "compress": test_compress();
      "reverse":  test_reverse();
      "chaining": test_chaining();
      "errors":   test_errors();
      "resets":   test_resets();
      "workload": test_workload();
      "ordering": test_ordering();
      "hazards":  test_hazards();
      default:    fail("plusargs", {"unknown test ", test_name});
    endcase

    wait_idle();
    $display("FIGURE cycles %0d", cycle - started);
    $display("reads checked %0d, reads of undefined words or of words an instruction was writing %0d, instructions completed %0d (refused %0d)",
             reads_checked, reads_unchecked, done_count, refused_count);
    foreach (port_failures[port])
      $display("failures on %s: %0d", port, port_failures[port]);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2_000_000;
    fail("watchdog", "test did not finish within 2 ms");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
