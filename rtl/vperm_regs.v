// AHB-Lite register block with its crossing between the fabric and core clocks.
module vperm_regs #(
  parameter NUM_SLOTS = 16
) (
  input         hclk_i,
  input         hresetn_i,       // raw fabric reset
  input         clk_i,
  input         rst_ni,          // raw core reset
  input         core_rst_ni,     // synchronized core reset
  input         test_mode_i,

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

  wire        fabric_rst_n;
  wire        fabric_rst_async_n;
  wire        core_up;
  wire        core_up_async;
  wire        req;
  wire [3:0]  index;
  wire        write;
  wire [31:0] wdata;
  wire        ack;
  wire [31:0] rdata;

  // FABRIC RESET
  vperm_reset_sync u_fabric_reset_sync (
    .clk_i        (hclk_i),
    .rst_ni       (hresetn_i),
    .test_mode_i  (test_mode_i),
    .rst_no       (fabric_rst_n),
    .rst_async_no (fabric_rst_async_n)
  );

  // CORE RESET FLAG
  // The raw core reset sets the flag at once, so that a pulse shorter than
  // a fabric cycle is still seen, and the fabric clock releases it. The
  // fabric logic takes only the flag behind the synchronizer's two stages.
  vperm_reset_sync u_core_flag_sync (
    .clk_i        (hclk_i),
    .rst_ni       (rst_ni),
    .test_mode_i  (test_mode_i),
    .rst_no       (core_up),
    .rst_async_no (core_up_async)
  );

  wire unused_core_up = core_up_async;

  // FABRIC SIDE
  vperm_ahb_slave #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_ahb (
    .hclk_i          (hclk_i),
    .rst_ni          (fabric_rst_n),
    .rst_async_ni    (fabric_rst_async_n),
    .core_up_i       (core_up),
    .ahb_hsel_i      (ahb_hsel_i),
    .ahb_haddr_i     (ahb_haddr_i),
    .ahb_htrans_i    (ahb_htrans_i),
    .ahb_hwrite_i    (ahb_hwrite_i),
    .ahb_hsize_i     (ahb_hsize_i),
    .ahb_hburst_i    (ahb_hburst_i),
    .ahb_hprot_i     (ahb_hprot_i),
    .ahb_hwdata_i    (ahb_hwdata_i),
    .ahb_hready_i    (ahb_hready_i),
    .ahb_hreadyout_o (ahb_hreadyout_o),
    .ahb_hresp_o     (ahb_hresp_o),
    .ahb_hrdata_o    (ahb_hrdata_o),
    .req_o           (req),
    .index_o         (index),
    .write_o         (write),
    .wdata_o         (wdata),
    .ack_i           (ack),
    .rdata_i         (rdata)
  );

  // CORE SIDE
  vperm_csr u_csr (
    .clk_i           (clk_i),
    .rst_ni          (core_rst_ni),
    .req_i           (req),
    .index_i         (index),
    .write_i         (write),
    .wdata_i         (wdata),
    .ack_o           (ack),
    .rdata_o         (rdata),
    .busy_i          (busy_i),
    .inflight_i      (inflight_i),
    .bank_stall_i    (bank_stall_i),
    .done_slide_i    (done_slide_i),
    .done_gather_i   (done_gather_i),
    .done_compress_i (done_compress_i),
    .done_reverse_i  (done_reverse_i),
    .refused_i       (refused_i),
    .refused_cause_i (refused_cause_i),
    .refused_id_i    (refused_id_i)
  );

endmodule
