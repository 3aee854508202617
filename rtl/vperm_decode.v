// Issue decode: refusal checks, then the pass counts and anchors of each operation.
module vperm_decode (
  input             clk_i,
  input             rst_ni,

  // REGISTERED ISSUE
  input             issue_valid_i,
  input      [1:0]  issue_id_i,
  input      [3:0]  issue_op_i,
  input      [4:0]  issue_vd_i,
  input      [4:0]  issue_vs2_i,
  input      [4:0]  issue_vs1_i,
  input             issue_vm_i,
  input      [1:0]  issue_lmul_i,
  input      [11:0] issue_vl_i,
  input      [63:0] issue_scalar_i,

  // REFUSAL
  output        refused_o,
  output [1:0]  refused_id_o,
  output [3:0]  refused_cause_o,
  output [1:0]  refused_lmul_o,

  // DECODED INSTRUCTION
  output        valid_o,
  output [1:0]  id_o,
  output [2:0]  op_o,
  output [4:0]  vd_o,
  output [4:0]  vs2_o,
  output [4:0]  vs1_o,
  output [1:0]  lmul_o,
  output [11:0] vl_o,
  output        masked_o,        // elements are written only where v0 is set
  output [2:0]  mask_rows_o,     // rows of v0, or of vs1 for compress, read into the mask buffer
  output [8:0]  data_passes_o,   // source passes through the crossbar, scalar pass excluded
  output [8:0]  first_pass_o,    // first source pass
  output [12:0] anchor_o,        // destination index of lane 0 in the first data pass, signed
  output [7:0]  dest_max_o,      // last destination pass touched by the first data pass
  output [11:0] limit_o,         // data passes write indices below this
  output        scalar_first_o,
  output        scalar_last_o,
  output [11:0] scalar_index_o,
  output [63:0] scalar_o,
  output [8:0]  xbar_passes_o,   // crossbar passes in all, zero for a gather
  output [9:0]  written_adjust_o, // signed, destination passes complete beyond the retired count
  output        has_work_o,      // zero for vl = 0 and for a slide that moves nothing
  output        whole_o,         // register-wide chaining until completion
  output        uses_vs1_o,
  output [8:0]  gather_passes_o,
  output [11:0] gather_index_o,  // {out of range, index}
  output [7:0]  gather_segment_o
);

  localparam [2:0] OP_SLIDEUP    = 3'd0;
  localparam [2:0] OP_SLIDEDOWN  = 3'd1;
  localparam [2:0] OP_SLIDE1UP   = 3'd2;
  localparam [2:0] OP_SLIDE1DOWN = 3'd3;
  localparam [2:0] OP_GATHER_VV  = 3'd4;
  localparam [2:0] OP_GATHER_VX  = 3'd5;
  localparam [2:0] OP_COMPRESS   = 3'd6;
  localparam [2:0] OP_REVERSE    = 3'd7;

  // STAGE 1, REFUSAL CHECKS
  wire [2:0]  op = issue_op_i[2:0];
  wire [12:0] vlmax = 13'd256 << issue_lmul_i;
  wire [4:0]  align_mask = (5'd1 << issue_lmul_i) - 5'd1;
  wire [4:0]  vd_group = issue_vd_i >> issue_lmul_i;
  wire [4:0]  vs2_group = issue_vs2_i >> issue_lmul_i;
  wire [4:0]  vs1_group = issue_vs1_i >> issue_lmul_i;

  wire illegal = issue_op_i[3];
  wire vl_over = {1'b0, issue_vl_i} > vlmax;
  wire vs1_is_group = (op == OP_GATHER_VV);
  wire misaligned = |(issue_vd_i & align_mask) | |(issue_vs2_i & align_mask) |
                    (vs1_is_group & |(issue_vs1_i & align_mask));

  wire vs2_reserved = (op == OP_SLIDEUP) | (op == OP_SLIDE1UP) | (op == OP_GATHER_VV) |
                      (op == OP_GATHER_VX) | (op == OP_COMPRESS) | (op == OP_REVERSE);
  wire vs1_reserved = (op == OP_GATHER_VV) | (op == OP_COMPRESS);
  wire overlap_vs2 = vs2_reserved & (vd_group == vs2_group);
  wire overlap_vs1 = vs1_reserved & (vd_group == vs1_group);
  wire overlap_v0 = ~issue_vm_i & (op != OP_COMPRESS) & (vd_group == 5'd0);
  wire overlap = ~misaligned & (overlap_vs2 | overlap_vs1 | overlap_v0);

  // An illegal code reports only itself, because its other fields have no meaning.
  wire [3:0] cause = illegal ? 4'b0001 : {overlap, misaligned, vl_over, 1'b0};

  // Offsets and indices are clamped here, so that nothing later sees more than 12 bits.
  wire        offset_big = |issue_scalar_i[63:11];
  wire [11:0] offset_clamped = offset_big ? 12'd2048 : issue_scalar_i[11:0];
  wire        index_out = |issue_scalar_i[63:12] | ({1'b0, issue_scalar_i[11:0]} >= vlmax);

  reg        s1_valid_q;
  reg        s1_refuse_q;
  reg [3:0]  s1_cause_q;
  reg [1:0]  s1_id_q;
  reg [2:0]  s1_op_q;
  reg [4:0]  s1_vd_q;
  reg [4:0]  s1_vs2_q;
  reg [4:0]  s1_vs1_q;
  reg        s1_masked_q;
  reg [1:0]  s1_lmul_q;
  reg [11:0] s1_vl_q;
  reg [63:0] s1_scalar_q;
  reg [11:0] s1_offset_q;
  reg [11:0] s1_index_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      s1_valid_q <= 1'b0;
      s1_refuse_q <= 1'b0;
    end else begin
      s1_valid_q <= issue_valid_i;
      s1_refuse_q <= issue_valid_i & (|cause);
    end
  end

  always @(posedge clk_i) begin
    if (issue_valid_i) begin
      s1_cause_q <= cause;
      s1_id_q <= issue_id_i;
      s1_op_q <= op;
      s1_vd_q <= issue_vd_i;
      s1_vs2_q <= issue_vs2_i;
      s1_vs1_q <= issue_vs1_i;
      s1_masked_q <= ~issue_vm_i & (op != OP_COMPRESS);
      s1_lmul_q <= issue_lmul_i;
      s1_vl_q <= issue_vl_i;
      s1_scalar_q <= issue_scalar_i;
      s1_offset_q <= offset_clamped;
      s1_index_q <= {index_out, issue_scalar_i[10:0]};
    end
  end

  // STAGE 2, PASS COUNTS
  wire [8:0]  group_passes = 9'd32 << s1_lmul_q;
  wire [11:0] vlmax_s1 = 12'd256 << s1_lmul_q;
  wire        vl_zero = (s1_vl_q == 12'd0);
  wire        vl_one = (s1_vl_q == 12'd1);
  wire [11:0] vl_less1 = s1_vl_q - 12'd1;
  wire [11:0] vl_less2 = s1_vl_q - 12'd2;
  wire [8:0]  vl_less1_pass = vl_less1[11:3];
  wire [8:0]  vl_less2_pass = vl_less2[11:3];
  wire [8:0]  passes_vl = vl_less1_pass + 9'd1;

  // vslideup
  wire        up_work = (s1_vl_q > s1_offset_q);
  wire [11:0] up_span = s1_vl_q - s1_offset_q - 12'd1;
  wire [8:0]  up_span_pass = up_span[11:3];
  wire [8:0]  up_passes = up_span_pass + 9'd1;
  wire [9:0]  up_dest_end = ({1'b0, s1_offset_q[11:3]}) + {9'd0, |s1_offset_q[2:0]};
  wire [7:0]  up_dest_max = (up_dest_end >= {1'b0, group_passes}) ? (group_passes[7:0] - 8'd1) : up_dest_end[7:0];

  // vslidedown, where an offset past VLMAX reads only zero passes
  wire [11:0] down_offset = (s1_offset_q > vlmax_s1) ? vlmax_s1 : s1_offset_q;
  wire [11:0] down_last_index = down_offset + vl_less1;     // below 4096 because vl <= VLMAX
  wire [8:0]  down_last = down_last_index[11:3];
  wire [8:0]  down_first = down_offset[11:3];
  wire [8:0]  down_passes = down_last - down_first + 9'd1;

  // Only the pass numbers of these differences are used.
  wire [8:0]  unused_low_bits = {vl_less2[2:0], up_span[2:0], down_last_index[2:0]};

  wire [2:0]  mask_rows_lmul = (s1_lmul_q == 2'd3) ? 3'd4 : ((s1_lmul_q == 2'd2) ? 3'd2 : 3'd1);

  reg [8:0]  data_passes_next;
  reg [8:0]  first_pass_next;
  reg [12:0] anchor_next;
  reg [7:0]  dest_max_next;
  reg [11:0] limit_next;
  reg        scalar_first_next;
  reg        scalar_last_next;
  reg [11:0] scalar_index_next;
  reg [9:0]  written_adjust_next;
  reg        whole_next;
  reg        uses_vs1_next;

  always @(*) begin
    data_passes_next = 9'd0;
    first_pass_next = 9'd0;
    anchor_next = 13'd0;
    dest_max_next = 8'd0;
    limit_next = s1_vl_q;
    scalar_first_next = 1'b0;
    scalar_last_next = 1'b0;
    scalar_index_next = 12'd0;
    written_adjust_next = 10'd0;
    whole_next = 1'b0;
    uses_vs1_next = 1'b0;
    case (s1_op_q)
      OP_SLIDEUP: begin
        data_passes_next = up_work ? up_passes : 9'd0;
        anchor_next = {1'b0, s1_offset_q};
        dest_max_next = up_dest_max;
        written_adjust_next = {1'b0, s1_offset_q[11:3]};
      end
      OP_SLIDEDOWN: begin
        data_passes_next = vl_zero ? 9'd0 : down_passes;
        first_pass_next = down_first;
        anchor_next = 13'd0 - {10'd0, down_offset[2:0]};
        written_adjust_next = (|down_offset[2:0]) ? 10'h3ff : 10'd0;
      end
      OP_SLIDE1UP: begin
        data_passes_next = (vl_zero | vl_one) ? 9'd0 : (vl_less2_pass + 9'd1);
        anchor_next = 13'd1;
        dest_max_next = 8'd1;
        scalar_first_next = ~vl_zero;
        written_adjust_next = 10'h3ff;
      end
      OP_SLIDE1DOWN: begin
        data_passes_next = (vl_zero | vl_one) ? 9'd0 : passes_vl;
        anchor_next = 13'h1fff;
        limit_next = vl_less1;
        scalar_last_next = ~vl_zero;
        scalar_index_next = vl_less1;
        written_adjust_next = 10'h3ff;
      end
      OP_GATHER_VV, OP_GATHER_VX: begin
        whole_next = 1'b1;
        uses_vs1_next = (s1_op_q == OP_GATHER_VV);
      end
      OP_COMPRESS: begin
        data_passes_next = vl_zero ? 9'd0 : passes_vl;
        whole_next = 1'b1;
        uses_vs1_next = 1'b1;
      end
      default: begin
        data_passes_next = vl_zero ? 9'd0 : passes_vl;
        anchor_next = {1'b0, vl_less1};
        whole_next = 1'b1;
      end
    endcase
  end

  wire        is_gather = (s1_op_q == OP_GATHER_VV) | (s1_op_q == OP_GATHER_VX);
  wire        scalar_pass = scalar_first_next | scalar_last_next;
  wire        has_work = ~vl_zero & ((s1_op_q != OP_SLIDEUP) | up_work);
  wire        needs_mask = s1_masked_q | (s1_op_q == OP_COMPRESS);

  // STAGE 2 REGISTERS
  reg        s2_valid_q;
  reg        s2_has_work_q;
  reg [1:0]  s2_id_q;
  reg [2:0]  s2_op_q;
  reg [4:0]  s2_vd_q;
  reg [4:0]  s2_vs2_q;
  reg [4:0]  s2_vs1_q;
  reg [1:0]  s2_lmul_q;
  reg [11:0] s2_vl_q;
  reg        s2_masked_q;
  reg [2:0]  s2_mask_rows_q;
  reg [8:0]  s2_data_passes_q;
  reg [8:0]  s2_first_pass_q;
  reg [12:0] s2_anchor_q;
  reg [7:0]  s2_dest_max_q;
  reg [11:0] s2_limit_q;
  reg        s2_scalar_first_q;
  reg        s2_scalar_last_q;
  reg [11:0] s2_scalar_index_q;
  reg [63:0] s2_scalar_q;
  reg [8:0]  s2_xbar_passes_q;
  reg [9:0]  s2_written_adjust_q;
  reg        s2_whole_q;
  reg        s2_uses_vs1_q;
  reg [8:0]  s2_gather_passes_q;
  reg [11:0] s2_gather_index_q;
  reg [7:0]  s2_gather_segment_q;

  always @(posedge clk_i) begin
    if (~rst_ni) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q & ~s1_refuse_q;
    end
  end

  always @(posedge clk_i) begin
    if (s1_valid_q) begin
      s2_has_work_q <= has_work;
      s2_id_q <= s1_id_q;
      s2_op_q <= s1_op_q;
      s2_vd_q <= s1_vd_q;
      s2_vs2_q <= s1_vs2_q;
      s2_vs1_q <= s1_vs1_q;
      s2_lmul_q <= s1_lmul_q;
      s2_vl_q <= s1_vl_q;
      s2_masked_q <= s1_masked_q;
      s2_mask_rows_q <= (needs_mask & has_work) ? mask_rows_lmul : 3'd0;
      s2_data_passes_q <= data_passes_next;
      s2_first_pass_q <= first_pass_next;
      s2_anchor_q <= anchor_next;
      s2_dest_max_q <= dest_max_next;
      s2_limit_q <= limit_next;
      s2_scalar_first_q <= scalar_first_next;
      s2_scalar_last_q <= scalar_last_next;
      s2_scalar_index_q <= scalar_index_next;
      s2_scalar_q <= s1_scalar_q;
      s2_xbar_passes_q <= is_gather ? 9'd0 : (data_passes_next + {8'd0, scalar_pass});
      s2_written_adjust_q <= written_adjust_next;
      s2_whole_q <= whole_next;
      s2_uses_vs1_q <= uses_vs1_next;
      s2_gather_passes_q <= vl_zero ? 9'd0 : passes_vl;
      s2_gather_index_q <= s1_index_q;
      s2_gather_segment_q <= s1_index_q[11] ? 8'd0 : s1_index_q[10:3];
    end
  end

  // OUTPUTS
  assign refused_o = s1_refuse_q;
  assign refused_id_o = s1_id_q;
  assign refused_cause_o = s1_cause_q;
  assign refused_lmul_o = s1_lmul_q;
  assign has_work_o = s2_has_work_q;
  assign valid_o = s2_valid_q;
  assign id_o = s2_id_q;
  assign op_o = s2_op_q;
  assign vd_o = s2_vd_q;
  assign vs2_o = s2_vs2_q;
  assign vs1_o = s2_vs1_q;
  assign lmul_o = s2_lmul_q;
  assign vl_o = s2_vl_q;
  assign masked_o = s2_masked_q;
  assign mask_rows_o = s2_mask_rows_q;
  assign data_passes_o = s2_data_passes_q;
  assign first_pass_o = s2_first_pass_q;
  assign anchor_o = s2_anchor_q;
  assign dest_max_o = s2_dest_max_q;
  assign limit_o = s2_limit_q;
  assign scalar_first_o = s2_scalar_first_q;
  assign scalar_last_o = s2_scalar_last_q;
  assign scalar_index_o = s2_scalar_index_q;
  assign scalar_o = s2_scalar_q;
  assign xbar_passes_o = s2_xbar_passes_q;
  assign written_adjust_o = s2_written_adjust_q;
  assign whole_o = s2_whole_q;
  assign uses_vs1_o = s2_uses_vs1_q;
  assign gather_passes_o = s2_gather_passes_q;
  assign gather_index_o = s2_gather_index_q;
  assign gather_segment_o = s2_gather_segment_q;

endmodule
