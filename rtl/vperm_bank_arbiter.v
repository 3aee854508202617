// Grants each register-file bank to one requester a cycle by priority class and round robin.
module vperm_bank_arbiter (
  input          clk_i,
  input          rst_ni,

  // EXECUTION-LANE READS
  input          read0_valid_i,
  input  [3:0]   read0_bank_i,
  input  [7:0]   read0_addr_i,
  output         read0_grant_o,
  input          read1_valid_i,
  input  [3:0]   read1_bank_i,
  input  [7:0]   read1_addr_i,
  output         read1_grant_o,

  // EXECUTION-LANE AND LOAD WRITES
  input          lane_write_valid_i,
  input  [3:0]   lane_write_bank_i,
  input  [7:0]   lane_write_addr_i,
  input  [63:0]  lane_write_data_i,
  output         lane_write_grant_o,
  input          load_write_valid_i,
  input  [3:0]   load_write_bank_i,
  input  [7:0]   load_write_addr_i,
  input  [63:0]  load_write_data_i,
  output         load_write_grant_o,

  // PERMUTE WRITE
  input          permute_write_valid_i,
  input  [3:0]   permute_write_bank_i,
  input  [7:0]   permute_write_addr_i,
  input  [63:0]  permute_write_data_i,
  output         permute_write_grant_o,

  // STORE AND PERMUTE READS
  // Each offers its oldest pending read in every bank and can be granted several banks at once.
  input  [3:0]   store_request_i,
  input  [31:0]  store_addr_i,
  output [3:0]   store_grant_o,
  input  [3:0]   permute_read_request_i,
  input  [31:0]  permute_read_addr_i,
  output [3:0]   permute_read_grant_o,

  // BANKS
  output [3:0]   bank_req_o,
  output [3:0]   bank_we_o,
  output [31:0]  bank_addr_o,
  output [255:0] bank_wdata_o,
  output [6:0]   refused_o       // {permute read, store, permute write, load, lane write, read1, read0}
);

  // ROUND-ROBIN POINTERS
  // One pointer per bank and class; when set, the second member of the class wins a tie.
  reg  [3:0] read_turn_q;
  reg  [3:0] write_turn_q;
  reg  [3:0] prefetch_turn_q;

  wire [3:0] grant_read0;
  wire [3:0] grant_read1;
  wire [3:0] grant_lane_write;
  wire [3:0] grant_load_write;
  wire [3:0] grant_permute_write;
  wire [3:0] grant_store;
  wire [3:0] grant_permute_read;
  wire [3:0] free;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire read0 = read0_valid_i & read0_bank_i[b];
      wire read1 = read1_valid_i & read1_bank_i[b];
      wire lane_write = lane_write_valid_i & lane_write_bank_i[b];
      wire load_write = load_write_valid_i & load_write_bank_i[b];
      wire permute_write = permute_write_valid_i & permute_write_bank_i[b];
      wire store = store_request_i[b];
      wire permute_read = permute_read_request_i[b];

      wire class1 = read0 | read1;
      wire class2 = lane_write | load_write;

      // PRIORITY
      assign grant_read0[b] = read0 & ~(read1 & read_turn_q[b]);
      assign grant_read1[b] = read1 & ~(read0 & ~read_turn_q[b]);
      assign grant_lane_write[b] = ~class1 & lane_write & ~(load_write & write_turn_q[b]);
      assign grant_load_write[b] = ~class1 & load_write & ~(lane_write & ~write_turn_q[b]);
      assign grant_permute_write[b] = ~class1 & ~class2 & permute_write;
      assign free[b] = ~class1 & ~class2 & ~permute_write;
      assign grant_store[b] = free[b] & store & ~(permute_read & prefetch_turn_q[b]);
      assign grant_permute_read[b] = free[b] & permute_read & ~(store & ~prefetch_turn_q[b]);

      // BANK CONTROL
      // The SRAM pins follow the requests through muxes rather than the grants. The requesters whose
      // bank is mapped in this cycle (load, permute write and the prefetching reads) select at the
      // last mux level. A bank without a request ignores its address and data.
      wire        pick_read1 = read1 & (read_turn_q[b] | ~read0);
      wire        pick_load_write = load_write & (write_turn_q[b] | ~lane_write);
      wire        pick_permute_read = permute_read & (prefetch_turn_q[b] | ~store);
      wire        take_read = class1;
      wire        take_write = ~class1 & class2;
      wire        take_permute_write = ~class1 & ~class2 & permute_write;
      wire        take_prefetch = ~class1 & ~class2 & ~permute_write;
      wire [7:0]  read_addr = pick_read1 ? read1_addr_i : read0_addr_i;
      wire [7:0]  write_addr = pick_load_write ? load_write_addr_i : lane_write_addr_i;
      wire [63:0] write_data = pick_load_write ? load_write_data_i : lane_write_data_i;
      wire [7:0]  prefetch_addr = pick_permute_read ? permute_read_addr_i[b*8 +: 8] : store_addr_i[b*8 +: 8];

      assign bank_req_o[b] = class1 | class2 | permute_write | store | permute_read;
      assign bank_we_o[b] = ~class1 & (class2 | permute_write);
      assign bank_addr_o[b*8 +: 8] = ({8{take_read}} & read_addr)
                                   | ({8{take_write}} & write_addr)
                                   | ({8{take_permute_write}} & permute_write_addr_i)
                                   | ({8{take_prefetch}} & prefetch_addr);
      assign bank_wdata_o[b*64 +: 64] = class2 ? write_data : permute_write_data_i;

      // POINTER UPDATE
      always @(posedge clk_i) begin
        if (~rst_ni) begin
          read_turn_q[b] <= 1'b0;
          write_turn_q[b] <= 1'b0;
          prefetch_turn_q[b] <= 1'b0;
        end else begin
          if (class1) begin
            read_turn_q[b] <= grant_read0[b];
          end
          if (grant_lane_write[b] | grant_load_write[b]) begin
            write_turn_q[b] <= grant_lane_write[b];
          end
          if (grant_store[b] | grant_permute_read[b]) begin
            prefetch_turn_q[b] <= grant_store[b];
          end
        end
      end
    end
  endgenerate

  // GRANTS
  assign read0_grant_o = |grant_read0;
  assign read1_grant_o = |grant_read1;
  assign lane_write_grant_o = |grant_lane_write;
  assign load_write_grant_o = |grant_load_write;
  assign permute_write_grant_o = |grant_permute_write;
  assign store_grant_o = grant_store;
  assign permute_read_grant_o = grant_permute_read;

  // REFUSED REQUESTERS
  // A requester that asked for the SRAM and got no bank this cycle. A prefetching requester counts
  // only when none of its pending reads was granted.
  assign refused_o[0] = read0_valid_i & ~read0_grant_o;
  assign refused_o[1] = read1_valid_i & ~read1_grant_o;
  assign refused_o[2] = lane_write_valid_i & ~lane_write_grant_o;
  assign refused_o[3] = load_write_valid_i & ~load_write_grant_o;
  assign refused_o[4] = permute_write_valid_i & ~permute_write_grant_o;
  assign refused_o[5] = (|store_request_i) & ~(|grant_store);
  assign refused_o[6] = (|permute_read_request_i) & ~(|grant_permute_read);

endmodule
