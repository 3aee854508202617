// Lane tile: register-file slice in four banks, its ports and the gather stage.
module vperm_tile #(
  parameter NUM_SLOTS = 24,
  parameter DATA_REGS = 6     // permute read results held at once
) (
  input          clk_i,
  input          rst_ni,
  input  [2:0]   tile_id_i,
  input          scan_en_i,
  input          test_mode_i,
  input  [6:0]   scan_in_i,
  output [6:0]   scan_out_o,

  // EXECUTION LANES
  input          ex_rd0_req_valid_i,
  output         ex_rd0_req_ready_o,
  input  [9:0]   ex_rd0_req_addr_i,
  output         ex_rd0_rsp_valid_o,
  input          ex_rd0_rsp_ready_i,
  output [63:0]  ex_rd0_rsp_data_o,
  input          ex_rd1_req_valid_i,
  output         ex_rd1_req_ready_o,
  input  [9:0]   ex_rd1_req_addr_i,
  output         ex_rd1_rsp_valid_o,
  input          ex_rd1_rsp_ready_i,
  output [63:0]  ex_rd1_rsp_data_o,
  input          ex_wr_valid_i,
  output         ex_wr_ready_o,
  input  [9:0]   ex_wr_addr_i,
  input  [63:0]  ex_wr_data_i,

  // LOAD/STORE UNIT
  input          lsu_ld_valid_i,
  output         lsu_ld_ready_o,
  input  [9:0]   lsu_ld_addr_i,
  input  [63:0]  lsu_ld_data_i,
  input          lsu_st_req_valid_i,
  output         lsu_st_req_ready_o,
  input  [9:0]   lsu_st_req_addr_i,
  output         lsu_st_rsp_valid_o,
  input          lsu_st_rsp_ready_i,
  output [63:0]  lsu_st_rsp_data_o,

  // RING
  input          ring_in_valid_i,
  input          ring_in_last_i,
  input  [7:0]   ring_in_seg_i,
  input  [511:0] ring_in_data_i,
  output         ring_out_valid_o,
  output         ring_out_last_o,
  output [7:0]   ring_out_seg_o,
  output [511:0] ring_out_data_o,

  // CROSSBAR
  output         xbar_src_valid_o,
  input          xbar_src_ready_i,
  output [63:0]  xbar_src_data_o,
  input          xbar_dst_valid_i,
  output         xbar_dst_ready_o,
  input          xbar_dst_we_i,
  input  [9:0]   xbar_dst_addr_i,
  input  [63:0]  xbar_dst_data_i,

  // COMMANDS
  input          cmd_valid_i,
  input          cmd_op_i,
  input  [4:0]   cmd_src_reg_i,
  input  [4:0]   cmd_dst_reg_i,
  input  [4:0]   cmd_row_i,
  input          cmd_zero_i,
  input  [4:0]   cmd_slot_i,
  input  [7:0]   cmd_lane_en_i,
  input          cmd_use_index_i,
  input  [11:0]  cmd_index_i,
  input  [1:0]   cmd_lmul_i,
  input          cmd_last_i,

  // STATUS
  output         sts_cmd_pop_o,
  output         sts_xbar_done_o,
  output         sts_gload_done_o,
  output         sts_round_done_o,
  output         sts_bank_stall_o
);

  // TEST
  // Clock gates stay open in scan shift and in test mode.
  wire test_en = scan_en_i | test_mode_i;
  wire unused_scan_in = ^scan_in_i;

  assign scan_out_o = 7'b0000000;

  // BANKS
  wire [3:0]   bank_req;
  wire [3:0]   bank_we;
  wire [31:0]  bank_addr;
  wire [255:0] bank_wdata;
  wire [255:0] bank_rdata;

  vperm_sram_256x64 u_bank0 (
    .clk_i   (clk_i),
    .req_i   (bank_req[0]),
    .we_i    (bank_we[0]),
    .addr_i  (bank_addr[7:0]),
    .wdata_i (bank_wdata[63:0]),
    .rdata_o (bank_rdata[63:0])
  );

  vperm_sram_256x64 u_bank1 (
    .clk_i   (clk_i),
    .req_i   (bank_req[1]),
    .we_i    (bank_we[1]),
    .addr_i  (bank_addr[15:8]),
    .wdata_i (bank_wdata[127:64]),
    .rdata_o (bank_rdata[127:64])
  );

  vperm_sram_256x64 u_bank2 (
    .clk_i   (clk_i),
    .req_i   (bank_req[2]),
    .we_i    (bank_we[2]),
    .addr_i  (bank_addr[23:16]),
    .wdata_i (bank_wdata[191:128]),
    .rdata_o (bank_rdata[191:128])
  );

  vperm_sram_256x64 u_bank3 (
    .clk_i   (clk_i),
    .req_i   (bank_req[3]),
    .we_i    (bank_we[3]),
    .addr_i  (bank_addr[31:24]),
    .wdata_i (bank_wdata[255:192]),
    .rdata_o (bank_rdata[255:192])
  );

  // EXECUTION-LANE READS
  wire        read0_valid;
  wire [3:0]  read0_bank;
  wire [7:0]  read0_addr;
  wire        read0_grant;
  wire [2:0]  read0_entry_valid;
  wire [2:0]  read0_entry_fresh;
  wire [29:0] read0_entry_addr;
  wire [9:0]  read0_fresh_addr;
  wire        read1_valid;
  wire [3:0]  read1_bank;
  wire [7:0]  read1_addr;
  wire        read1_grant;
  wire [2:0]  read1_entry_valid;
  wire [2:0]  read1_entry_fresh;
  wire [29:0] read1_entry_addr;
  wire [9:0]  read1_fresh_addr;

  wire [3:0]  read0_request = {4{read0_valid}} & read0_bank;
  wire [3:0]  read1_request = {4{read1_valid}} & read1_bank;

  vperm_read_port u_read0 (
    .clk_i             (clk_i),
    .rst_ni            (rst_ni),
    .test_en_i         (test_en),
    .req_valid_i       (ex_rd0_req_valid_i),
    .req_ready_o       (ex_rd0_req_ready_o),
    .req_addr_i        (ex_rd0_req_addr_i),
    .rsp_valid_o       (ex_rd0_rsp_valid_o),
    .rsp_ready_i       (ex_rd0_rsp_ready_i),
    .rsp_data_o        (ex_rd0_rsp_data_o),
    .arb_valid_o       (read0_valid),
    .arb_bank_o        (read0_bank),
    .arb_addr_o        (read0_addr),
    .arb_grant_i       (read0_grant),
    .bank_rdata_i      (bank_rdata),
    .arb_entry_valid_o (read0_entry_valid),
    .arb_entry_fresh_o (read0_entry_fresh),
    .arb_entry_addr_o  (read0_entry_addr),
    .arb_fresh_addr_o  (read0_fresh_addr)
  );

  vperm_read_port u_read1 (
    .clk_i             (clk_i),
    .rst_ni            (rst_ni),
    .test_en_i         (test_en),
    .req_valid_i       (ex_rd1_req_valid_i),
    .req_ready_o       (ex_rd1_req_ready_o),
    .req_addr_i        (ex_rd1_req_addr_i),
    .rsp_valid_o       (ex_rd1_rsp_valid_o),
    .rsp_ready_i       (ex_rd1_rsp_ready_i),
    .rsp_data_o        (ex_rd1_rsp_data_o),
    .arb_valid_o       (read1_valid),
    .arb_bank_o        (read1_bank),
    .arb_addr_o        (read1_addr),
    .arb_grant_i       (read1_grant),
    .bank_rdata_i      (bank_rdata),
    .arb_entry_valid_o (read1_entry_valid),
    .arb_entry_fresh_o (read1_entry_fresh),
    .arb_entry_addr_o  (read1_entry_addr),
    .arb_fresh_addr_o  (read1_fresh_addr)
  );

  // EXECUTION-LANE WRITE
  // Entries are written in any order as their banks come free, and a write waits only for older
  // accesses to its own word.
  localparam LANE_WRITES = 4;

  wire [3:0]   lane_write_offer;
  wire [31:0]  lane_write_addr;
  wire [63:0]  lane_write_data;
  wire [3:0]   lane_write_free;
  wire [3:0]   lane_write_claim;
  wire [3:0]   lane_write_grant;
  wire [LANE_WRITES-1:0] lane_write_hold;
  wire [LANE_WRITES-1:0] lane_write_cancel;
  wire [LANE_WRITES-1:0] lane_write_entry_wait;
  wire [LANE_WRITES-1:0] lane_write_entry_fresh;
  wire [LANE_WRITES-1:0] lane_write_entry_grant;
  wire [LANE_WRITES*10-1:0] lane_write_entry_addr;
  wire [9:0]   lane_write_fresh_addr;
  wire         unused_lane_write_space;
  wire         unused_lane_write_full;
  wire         unused_lane_write_input;
  wire [LANE_WRITES-1:0] unused_lane_write_load;
  wire         unused_lane_write_unmarked;
  wire         unused_lane_write_report;

  vperm_write_queue #(
    .ENTRIES (LANE_WRITES)
  ) u_lane_write (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .test_en_i     (test_en),
    .push_i        (ex_wr_valid_i & ex_wr_ready_o),
    .push_addr_i   (ex_wr_addr_i),
    .push_data_i   (ex_wr_data_i),
    .push_we_i     (1'b1),
    .push_report_i (1'b0),
    .ready_o       (ex_wr_ready_o),
    .space_next_o  (unused_lane_write_space),
    .full_o        (unused_lane_write_full),
    .offer_o       (lane_write_offer),
    .offer_addr_o  (lane_write_addr),
    .write_data_o  (lane_write_data),
    .free_i        (lane_write_free),
    .claim_o       (lane_write_claim),
    .grant_o       (lane_write_grant),
    .hold_i        (lane_write_hold),
    .cancel_i      (lane_write_cancel),
    .input_hold_i  (1'b0),
    .fresh_addr_o  (lane_write_fresh_addr),
    .input_valid_o (unused_lane_write_input),
    .entry_load_o  (unused_lane_write_load),
    .entry_wait_o  (lane_write_entry_wait),
    .entry_fresh_o (lane_write_entry_fresh),
    .entry_grant_o (lane_write_entry_grant),
    .entry_addr_o  (lane_write_entry_addr),
    .unmarked_o    (unused_lane_write_unmarked),
    .report_o      (unused_lane_write_report)
  );

  // LOAD WRITE
  // The load port keeps the raw address and maps the bank after its skid buffer, because its
  // budget is tighter than the execution lanes'.
  wire        load_write_valid;
  wire [73:0] load_write_head;
  wire [3:0]  load_write_bank;
  wire [7:0]  load_write_bank_addr;
  wire        load_write_grant;
  wire        unused_load_write_space;
  wire [2:0]  load_write_entry_valid;
  wire [2:0]  load_write_entry_fresh;
  wire [29:0] load_write_entry_addr;

  vperm_skid_buffer #(
    .WIDTH       (74),
    .DEPTH       (3),
    .ORDERED     (1),
    .FIELD_LSB   (64),
    .FIELD_WIDTH (10)
  ) u_load_write (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .test_en_i     (test_en),
    .push_i        (lsu_ld_valid_i & lsu_ld_ready_o),
    .push_data_i   ({lsu_ld_addr_i, lsu_ld_data_i}),
    .ready_o       (lsu_ld_ready_o),
    .space_next_o  (unused_load_write_space),
    .pop_i         (load_write_grant),
    .head_valid_o  (load_write_valid),
    .head_data_o   (load_write_head),
    .entry_valid_o (load_write_entry_valid),
    .entry_fresh_o (load_write_entry_fresh),
    .entry_field_o (load_write_entry_addr)
  );

  vperm_bank_map u_load_write_map (
    .addr_i      (load_write_head[73:64]),
    .bank_o      (load_write_bank),
    .bank_addr_o (load_write_bank_addr)
  );

  wire [3:0]  load_write_request = {4{load_write_valid}} & load_write_bank;

  reg  [9:0]  load_write_fresh_addr_q;   // word of the last push, for the same-word compare

  always @(posedge clk_i) begin
    load_write_fresh_addr_q <= lsu_ld_addr_i;
  end

  // STORE READ
  wire        store_head_valid;
  wire [63:0] store_head_data;
  wire        unused_store_tag;
  wire [9:0]  unused_store_addr;
  wire        unused_store_skip;
  wire [3:0]  store_request;
  wire [3:0]  store_oldest_request;
  wire [31:0] store_addr;
  wire [3:0]  store_grant;
  wire        store_head_late;
  wire [3:0]  unused_store_head_bank;
  wire [3:0]  store_hold;
  wire [3:0]  store_entry_wait;
  wire [3:0]  store_entry_fresh;
  wire [3:0]  store_entry_grant;
  wire [39:0] store_entry_addr;
  wire        store_out_ready;
  wire        store_out_load = store_head_valid & store_out_ready;

  vperm_prefetch #(
    .TAG_WIDTH (1),
    .ORDERED   (1)
  ) u_store (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .test_en_i     (test_en),
    .push_i        (lsu_st_req_valid_i & lsu_st_req_ready_o),
    .push_addr_i   (lsu_st_req_addr_i),
    .push_skip_i   (1'b0),
    .push_skip_addr_i (10'd0),
    .push_tag_i    (1'b0),
    .ready_o       (lsu_st_req_ready_o),
    .head_valid_o  (store_head_valid),
    .head_data_o   (store_head_data),
    .head_tag_o    (unused_store_tag),
    .head_addr_o   (unused_store_addr),
    .head_skip_o   (unused_store_skip),
    .pop_i         (store_out_load),
    .arb_request_o (store_request),
    .arb_oldest_o  (store_oldest_request),
    .arb_addr_o    (store_addr),
    .arb_grant_i   (store_grant),
    .arb_refused_i (store_request & bank_req & ~store_grant),
    .bank_rdata_i  (bank_rdata),
    .head_late_o   (store_head_late),
    .hold_i        (store_hold),
    .wait_i        (4'b0000),
    .arb_head_o    (unused_store_head_bank),
    .entry_wait_o  (store_entry_wait),
    .entry_fresh_o (store_entry_fresh),
    .entry_grant_o (store_entry_grant),
    .entry_addr_o  (store_entry_addr)
  );

  // The response leaves through a two-entry buffer, so that the response ready from the port
  // reaches only the buffer's own registers and never the prefetch pointers. A ready without a
  // valid head pops nothing in the buffer, so the ready alone drives its pop, and the head's
  // valid stays out of the port's late path.
  vperm_output_buffer #(
    .WIDTH (64),
    .DEPTH (2)
  ) u_store_out (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .test_en_i    (test_en),
    .push_i       (store_out_load),
    .push_data_i  (store_head_data),
    .ready_o      (store_out_ready),
    .pop_i        (lsu_st_rsp_ready_i),
    .head_valid_o (lsu_st_rsp_valid_o),
    .head_data_o  (lsu_st_rsp_data_o)
  );

  // COMMAND QUEUE
  // Only this tile's bit of the lane enables is kept. A command goes straight into the permute
  // read entries when the queue is empty and they have room, and waits in the queue otherwise.
  wire        queue_valid;
  wire [38:0] queue_head;
  wire        queue_push;
  wire        queue_pop;
  wire        lane_we = cmd_lane_en_i[tile_id_i];
  wire [38:0] arriving = {cmd_op_i, cmd_src_reg_i, cmd_dst_reg_i, cmd_row_i, cmd_zero_i, cmd_slot_i,
                          lane_we, cmd_use_index_i, cmd_index_i, cmd_lmul_i, cmd_last_i};

  vperm_command_queue #(
    .WIDTH (39)
  ) u_command (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .test_en_i    (test_en),
    .push_i       (queue_push),
    .push_data_i  (arriving),
    .pop_i        (queue_pop),
    .head_valid_o (queue_valid),
    .head_data_o  (queue_head)
  );

  wire        command_valid = queue_valid | cmd_valid_i;
  wire [38:0] command = queue_valid ? queue_head : arriving;
  wire        command_pop;

  assign queue_push = cmd_valid_i & ~(command_pop & ~queue_valid);
  assign queue_pop = command_pop & queue_valid;

  wire        command_op = command[38];
  wire [4:0]  command_src_reg = command[37:33];
  wire [9:0]  command_dst_row = command[32:23];   // {dst_reg, row}
  wire [4:0]  command_row = command[27:23];
  wire        command_zero = command[22];
  wire [5:0]  command_slot_we = command[21:16];  // {slot, we}
  wire        command_use_index = command[15];
  wire [11:0] command_index = command[14:3];
  wire [2:0]  command_lmul_last = command[2:0];  // {lmul, last}

  // PERMUTE READ
  // Each command reads through the prefetch entries and leaves them in command order. The
  // entries hold each result until the fourth cycle after its push, which keeps the command
  // latency of the queue stage and gives every read one spare cycle to win its bank. A GLOAD with
  // its index in the command reads nothing, so the entry keeps the low index bits in place of the
  // source address, and the skip flag stands for use_index.
  localparam PERMUTE_READS = 14;

  wire                        permute_read_ready;
  wire                        permute_read_full = ~permute_read_ready;
  wire                        permute_head_valid;
  wire [63:0]                 permute_head_data;
  wire [21:0]                 permute_tag;
  wire [9:0]                  permute_head_addr;
  wire                        permute_head_skip;
  wire                        permute_pop;
  wire [3:0]                  permute_read_request;
  wire [3:0]                  permute_read_oldest_request;
  wire [31:0]                 permute_read_addr;
  wire [3:0]                  permute_read_grant;
  wire                        permute_read_head_late;
  wire [PERMUTE_READS-1:0]    permute_read_hold;
  wire [PERMUTE_READS-1:0]    permute_read_entry_fresh;
  wire [PERMUTE_READS*10-1:0] permute_read_entry_addr;
  wire [PERMUTE_READS-1:0]    unused_permute_read_wait;
  wire [3:0]                  permute_read_urgent;
  wire [PERMUTE_READS-1:0]    permute_read_wait;
  wire [PERMUTE_READS-1:0]    unused_permute_read_entry_grant;

  assign command_pop = command_valid & permute_read_ready;

  vperm_prefetch #(
    .TAG_WIDTH   (22),
    .ENTRIES     (PERMUTE_READS),
    .MAP_AT_PUSH (1),
    .HOLD        (1),
    .ORDERED     (1),
    .DATA_REGS   (DATA_REGS)
  ) u_permute_read (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .test_en_i     (test_en),
    .push_i        (command_pop),
    .push_addr_i   ({command_src_reg, command_row}),
    .push_skip_i   (command_op ? command_use_index : command_zero),
    .push_skip_addr_i (command_index[9:0]),
    .push_tag_i    ({command_op, command_dst_row, command_slot_we, command_index[11:10], command_lmul_last}),
    .ready_o       (permute_read_ready),
    .head_valid_o  (permute_head_valid),
    .head_data_o   (permute_head_data),
    .head_tag_o    (permute_tag),
    .head_addr_o   (permute_head_addr),
    .head_skip_o   (permute_head_skip),
    .pop_i         (permute_pop),
    .arb_request_o (permute_read_request),
    .arb_oldest_o  (permute_read_oldest_request),
    .arb_addr_o    (permute_read_addr),
    .arb_grant_i   (permute_read_grant),
    .arb_refused_i (permute_read_request & bank_req & ~permute_read_grant),
    .bank_rdata_i  (bank_rdata),
    .head_late_o   (permute_read_head_late),
    .hold_i        (permute_read_hold),
    .wait_i        (permute_read_wait),
    .arb_head_o    (permute_read_urgent),
    .entry_wait_o  (unused_permute_read_wait),
    .entry_fresh_o (permute_read_entry_fresh),
    .entry_grant_o (unused_permute_read_entry_grant),
    .entry_addr_o  (permute_read_entry_addr)
  );

  wire        tag_op = permute_tag[21];
  wire [4:0]  tag_dst_reg = permute_tag[20:16];
  wire [4:0]  tag_row = permute_tag[15:11];
  wire [4:0]  tag_slot = permute_tag[10:6];
  wire        tag_we = permute_tag[5];
  wire        tag_use_index = permute_head_skip;
  wire [11:0] tag_index = {permute_tag[4:3], permute_head_addr};
  wire [1:0]  tag_lmul = permute_tag[2:1];
  wire        tag_last = permute_tag[0];

  // CROSSBAR SOURCE
  // A two-entry output buffer keeps the crossbar's ready away from the prefetch pointers. Its pop
  // is the ready alone, as for the store response.
  wire xbar_src_room;
  wire xbar_src_load = permute_head_valid & ~tag_op & xbar_src_room;
  wire gather_load = permute_head_valid & tag_op;

  assign permute_pop = xbar_src_load | gather_load;

  vperm_output_buffer #(
    .WIDTH (64),
    .DEPTH (2)
  ) u_xbar_src (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .test_en_i    (test_en),
    .push_i       (xbar_src_load),
    .push_data_i  (permute_head_data),
    .ready_o      (xbar_src_room),
    .pop_i        (xbar_src_ready_i),
    .head_valid_o (xbar_src_valid_o),
    .head_data_o  (xbar_src_data_o)
  );

  // GATHER
  wire        gather_write_valid;
  wire        gather_scan_next;
  wire [9:0]  gather_write_addr;
  wire [63:0] gather_write_data;
  wire        gather_write_ready;
  wire        write_back_waiting;     // a write-back element is queued and not yet written

  vperm_gather #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_gather (
    .clk_i              (clk_i),
    .rst_ni             (rst_ni),
    .test_en_i          (test_en),
    .ring_in_valid_i    (ring_in_valid_i),
    .ring_in_last_i     (ring_in_last_i),
    .ring_in_seg_i      (ring_in_seg_i),
    .ring_in_data_i     (ring_in_data_i),
    .ring_out_valid_o   (ring_out_valid_o),
    .ring_out_last_o    (ring_out_last_o),
    .ring_out_seg_o     (ring_out_seg_o),
    .ring_out_data_o    (ring_out_data_o),
    .load_i             (gather_load),
    .load_slot_i        (tag_slot),
    .load_addr_i        ({tag_dst_reg, tag_row}),
    .load_we_i          (tag_we),
    .load_use_index_i   (tag_use_index),
    .load_index_i       (tag_index),
    .load_data_i        (permute_head_data),
    .load_lmul_i        (tag_lmul),
    .write_valid_o      (gather_write_valid),
    .write_scan_next_o  (gather_scan_next),
    .write_addr_o       (gather_write_addr),
    .write_data_o       (gather_write_data),
    .write_room_i       (permute_write_room),
    .write_taken_i      (xbar_push),
    .write_drained_i    (~write_back_waiting),
    .round_done_o       (sts_round_done_o)
  );

  // PERMUTE WRITE
  // The gather write-back and the crossbar share the queue input. While the scan runs, the ready
  // is low in every cycle after a handshake, and the write-back pushes in every cycle without one,
  // so the two take turns when both have an element and the ready still comes from registers. The
  // queue lands every element in its input register, so the crossbar port only reaches that
  // register's data select and a few plain flops.
  localparam PERMUTE_WRITES = 5;

  reg          xbar_dst_ready_q;
  wire         permute_write_room;
  wire         permute_write_space;
  wire         permute_write_full;
  wire         xbar_push = xbar_dst_valid_i & xbar_dst_ready_q;
  wire         write_back_push = gather_write_valid & gather_write_ready;
  wire [3:0]   permute_write_offer;
  wire [31:0]  permute_write_addr;
  wire [63:0]  permute_write_data;
  wire [3:0]   permute_write_free;
  wire [3:0]   unused_permute_write_claim;
  wire [3:0]   permute_write_grant;
  wire [PERMUTE_WRITES-1:0]    permute_write_hold;
  wire                         permute_write_input_hold;
  wire [9:0]                   permute_write_input_addr;
  wire                         unused_permute_write_input;
  wire [PERMUTE_WRITES-1:0]    permute_write_entry_load;
  wire [PERMUTE_WRITES-1:0]    unused_permute_write_wait;
  wire [PERMUTE_WRITES-1:0]    unused_permute_write_fresh;
  wire [PERMUTE_WRITES-1:0]    unused_permute_write_entry_grant;
  wire [PERMUTE_WRITES*10-1:0] unused_permute_write_entry_addr;
  wire         xbar_done;

  assign gather_write_ready = permute_write_room & ~xbar_push;

  vperm_write_queue #(
    .ENTRIES (PERMUTE_WRITES),
    .INPUT   (1),
    .REPORT  (1)
  ) u_permute_write (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .test_en_i     (test_en),
    .push_i        (xbar_push | write_back_push),
    .push_addr_i   (xbar_push ? xbar_dst_addr_i : gather_write_addr),
    .push_data_i   (xbar_push ? xbar_dst_data_i : gather_write_data),
    .push_we_i     (~xbar_push | xbar_dst_we_i),
    .push_report_i (xbar_push),
    .ready_o       (permute_write_room),
    .space_next_o  (permute_write_space),
    .full_o        (permute_write_full),
    .offer_o       (permute_write_offer),
    .offer_addr_o  (permute_write_addr),
    .write_data_o  (permute_write_data),
    .free_i        (permute_write_free),
    .claim_o       (unused_permute_write_claim),
    .grant_o       (permute_write_grant),
    .hold_i        (permute_write_hold),
    .cancel_i      ({PERMUTE_WRITES{1'b0}}),
    .input_hold_i  (permute_write_input_hold),
    .fresh_addr_o  (permute_write_input_addr),
    .input_valid_o (unused_permute_write_input),
    .entry_load_o  (permute_write_entry_load),
    .entry_wait_o  (unused_permute_write_wait),
    .entry_fresh_o (unused_permute_write_fresh),
    .entry_grant_o (unused_permute_write_entry_grant),
    .entry_addr_o  (unused_permute_write_entry_addr),
    .unmarked_o    (write_back_waiting),
    .report_o      (xbar_done)
  );

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      xbar_dst_ready_q <= 1'b0;
    end else begin
      xbar_dst_ready_q <= permute_write_space & ~(gather_scan_next & xbar_push);
    end
  end

  assign xbar_dst_ready_o = xbar_dst_ready_q;

  // ARBITER
  vperm_bank_arbiter #(
    .PERMUTE_READS  (PERMUTE_READS),
    .LANE_WRITES    (LANE_WRITES),
    .PERMUTE_WRITES (PERMUTE_WRITES)
  ) u_arbiter (
    .clk_i                       (clk_i),
    .rst_ni                      (rst_ni),
    .read0_request_i             (read0_request),
    .read0_addr_i                (read0_addr),
    .read0_grant_o               (read0_grant),
    .read1_request_i             (read1_request),
    .read1_addr_i                (read1_addr),
    .read1_grant_o               (read1_grant),
    .lane_write_addr_i           (lane_write_addr),
    .lane_write_data_i           (lane_write_data),
    .lane_write_free_o           (lane_write_free),
    .lane_write_claim_i          (lane_write_claim),
    .lane_write_grant_i          (lane_write_grant),
    .load_write_request_i        (load_write_request),
    .load_write_addr_i           (load_write_bank_addr),
    .load_write_data_i           (load_write_head[63:0]),
    .load_write_grant_o          (load_write_grant),
    .permute_write_addr_i        (permute_write_addr),
    .permute_write_data_i        (permute_write_data),
    .permute_write_free_o        (permute_write_free),
    .permute_write_grant_i       (permute_write_grant),
    .store_request_i             (store_request),
    .store_addr_i                (store_addr),
    .store_grant_o               (store_grant),
    .permute_read_request_i      (permute_read_request),
    .permute_read_addr_i         (permute_read_addr),
    .permute_read_urgent_i       (permute_read_urgent),
    .permute_read_grant_o        (permute_read_grant),
    .read0_fresh_addr_i          (read0_fresh_addr),
    .read1_fresh_addr_i          (read1_fresh_addr),
    .load_write_fresh_addr_i     (load_write_fresh_addr_q),
    .lane_write_fresh_addr_i     (lane_write_fresh_addr),
    .read0_entry_valid_i         (read0_entry_valid),
    .read0_entry_fresh_i         (read0_entry_fresh),
    .read0_entry_addr_i          (read0_entry_addr),
    .read1_entry_valid_i         (read1_entry_valid),
    .read1_entry_fresh_i         (read1_entry_fresh),
    .read1_entry_addr_i          (read1_entry_addr),
    .load_write_entry_valid_i    (load_write_entry_valid),
    .load_write_entry_fresh_i    (load_write_entry_fresh),
    .load_write_entry_addr_i     (load_write_entry_addr),
    .lane_write_entry_wait_i     (lane_write_entry_wait),
    .lane_write_entry_fresh_i    (lane_write_entry_fresh),
    .lane_write_entry_grant_i    (lane_write_entry_grant),
    .lane_write_entry_addr_i     (lane_write_entry_addr),
    .lane_write_hold_o           (lane_write_hold),
    .lane_write_cancel_o         (lane_write_cancel),
    .permute_write_input_addr_i  (permute_write_input_addr),
    .permute_write_entry_load_i  (permute_write_entry_load),
    .permute_write_hold_o        (permute_write_hold),
    .permute_write_input_hold_o  (permute_write_input_hold),
    .store_entry_wait_i          (store_entry_wait),
    .store_entry_fresh_i         (store_entry_fresh),
    .store_entry_grant_i         (store_entry_grant),
    .store_entry_addr_i          (store_entry_addr),
    .store_hold_o                (store_hold),
    .permute_read_entry_fresh_i  (permute_read_entry_fresh),
    .permute_read_entry_addr_i   (permute_read_entry_addr),
    .permute_read_hold_o         (permute_read_hold),
    .permute_read_wait_o         (permute_read_wait),
    .bank_req_o                  (bank_req),
    .bank_we_o                   (bank_we),
    .bank_addr_o                 (bank_addr),
    .bank_wdata_o                (bank_wdata)
  );

  // BANK STALL
  // A stall is a requester held off at its interface while a request of its own lost its bank to
  // another requester in this cycle or the one before. The ready registers load the occupancy
  // after each grant, so the refusal that fills a buffer always comes a cycle ahead of the hold.
  // The lane write and the permute write free an entry at any grant, so for them it is enough
  // that some entry asked and none was granted. The store and permute reads free entries in
  // request order, so a refusal of any entry also holds them while that entry is the oldest and
  // its result is late, and in the cycle after. The permute write's turns with the gather
  // write-back are not counted.
  wire read0_refused = |(read0_request & bank_req) & ~read0_grant;
  wire read1_refused = |(read1_request & bank_req) & ~read1_grant;
  wire lane_write_refused = |(lane_write_offer & bank_req) & ~(|lane_write_grant);
  wire load_write_refused = |(load_write_request & bank_req) & ~load_write_grant;
  wire store_refused = |(store_oldest_request & bank_req & ~store_grant);
  wire permute_read_refused = |(permute_read_oldest_request & bank_req & ~permute_read_grant);
  wire permute_write_refused = |(permute_write_offer & bank_req) & ~(|permute_write_grant);

  reg  read0_refused_q;
  reg  read1_refused_q;
  reg  lane_write_refused_q;
  reg  load_write_refused_q;
  reg  store_refused_q;
  reg  permute_read_refused_q;
  reg  permute_write_refused_q;
  reg  store_late_q;
  reg  permute_read_late_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      read0_refused_q <= 1'b0;
      read1_refused_q <= 1'b0;
      lane_write_refused_q <= 1'b0;
      load_write_refused_q <= 1'b0;
      store_refused_q <= 1'b0;
      permute_read_refused_q <= 1'b0;
      permute_write_refused_q <= 1'b0;
      store_late_q <= 1'b0;
      permute_read_late_q <= 1'b0;
    end else begin
      read0_refused_q <= read0_refused;
      read1_refused_q <= read1_refused;
      lane_write_refused_q <= lane_write_refused;
      load_write_refused_q <= load_write_refused;
      store_refused_q <= store_refused;
      permute_read_refused_q <= permute_read_refused;
      permute_write_refused_q <= permute_write_refused;
      store_late_q <= store_head_late;
      permute_read_late_q <= permute_read_head_late;
    end
  end

  wire held_read0 = ex_rd0_req_valid_i & ~ex_rd0_req_ready_o & (read0_refused | read0_refused_q);
  wire held_read1 = ex_rd1_req_valid_i & ~ex_rd1_req_ready_o & (read1_refused | read1_refused_q);
  wire held_lane_write = ex_wr_valid_i & ~ex_wr_ready_o & (lane_write_refused | lane_write_refused_q);
  wire held_load_write = lsu_ld_valid_i & ~lsu_ld_ready_o & (load_write_refused | load_write_refused_q);
  wire held_store = lsu_st_req_valid_i & ~lsu_st_req_ready_o
                  & (store_refused | store_refused_q | store_late_q);
  wire held_permute_read = queue_valid & permute_read_full
                         & (permute_read_refused | permute_read_refused_q | permute_read_late_q);
  wire permute_write_blocked = permute_write_full & (permute_write_refused | permute_write_refused_q);
  wire held_permute_write = xbar_dst_valid_i & permute_write_blocked;
  wire held_elsewhere = held_read0 | held_read1 | held_lane_write | held_load_write | held_store
                      | held_permute_read;

  // STATUS
  // The crossbar valid comes late in the cycle, so the permute write's term has a flag register of
  // its own, with the valid at its last gate, and the port shows the OR of the two flags.
  reg sts_cmd_pop_q;
  reg sts_xbar_done_q;
  reg sts_gload_done_q;
  reg sts_bank_stall_q;             // all requesters but the permute write
  reg sts_permute_write_stall_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      sts_cmd_pop_q <= 1'b0;
      sts_xbar_done_q <= 1'b0;
      sts_gload_done_q <= 1'b0;
      sts_bank_stall_q <= 1'b0;
      sts_permute_write_stall_q <= 1'b0;
    end else begin
      sts_cmd_pop_q <= command_pop;
      sts_xbar_done_q <= xbar_done;
      sts_gload_done_q <= gather_load & tag_last;
      sts_bank_stall_q <= held_elsewhere;
      sts_permute_write_stall_q <= held_permute_write;
    end
  end

  assign sts_cmd_pop_o = sts_cmd_pop_q;
  assign sts_xbar_done_o = sts_xbar_done_q;
  assign sts_gload_done_o = sts_gload_done_q;
  assign sts_bank_stall_o = sts_bank_stall_q | sts_permute_write_stall_q;

endmodule
