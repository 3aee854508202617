package vperm_ref_pkg;

  // GEOMETRY
  localparam int NUM_REGS  = 32;
  localparam int REG_ELEMS = 256;
  localparam int NUM_TILES = 8;
  localparam int NUM_ROWS  = 32;

  // OPERATION CODES
  localparam bit [3:0] OP_SLIDEUP    = 4'd0;
  localparam bit [3:0] OP_SLIDEDOWN  = 4'd1;
  localparam bit [3:0] OP_SLIDE1UP   = 4'd2;
  localparam bit [3:0] OP_SLIDE1DOWN = 4'd3;
  localparam bit [3:0] OP_GATHER_VV  = 4'd4;
  localparam bit [3:0] OP_GATHER_VX  = 4'd5;
  localparam bit [3:0] OP_COMPRESS   = 4'd6;
  localparam bit [3:0] OP_REVERSE    = 4'd7;

  // ERROR REGISTER CAUSES
  localparam bit [3:0] ERR_ILLEGAL = 4'b0001;
  localparam bit [3:0] ERR_VL      = 4'b0010;
  localparam bit [3:0] ERR_ALIGN   = 4'b0100;
  localparam bit [3:0] ERR_OVERLAP = 4'b1000;

  typedef struct {
    bit [3:0]    op;
    bit [4:0]    vd;
    bit [4:0]    vs2;
    bit [4:0]    vs1;
    bit          vm;       // 1 = unmasked
    bit [1:0]    lmul;     // log2 LMUL
    int unsigned vl;
    bit [63:0]   scalar;
  } instr_t;

  function automatic instr_t make_instr(bit [3:0] op, int vd, int vs2, int vs1, bit vm,
                                        int lmul, int unsigned vl, bit [63:0] scalar);
    instr_t in;
    in.op = op;
    in.vd = vd[4:0];
    in.vs2 = vs2[4:0];
    in.vs1 = vs1[4:0];
    in.vm = vm;
    in.lmul = lmul[1:0];
    in.vl = vl;
    in.scalar = scalar;
    return in;
  endfunction

  function automatic int group_regs(instr_t in);
    return 1 << in.lmul;
  endfunction

  function automatic int vlmax(instr_t in);
    return REG_ELEMS << in.lmul;
  endfunction

  function automatic int group_passes(instr_t in);
    return (REG_ELEMS / NUM_TILES) << in.lmul;
  endfunction

  function automatic bit is_slide(instr_t in);
    return in.op <= OP_SLIDE1DOWN;
  endfunction

  function automatic bit is_whole_register(instr_t in);
    return in.op inside {OP_GATHER_VV, OP_GATHER_VX, OP_COMPRESS, OP_REVERSE};
  endfunction

  function automatic bit uses_vs1(instr_t in);
    return in.op inside {OP_GATHER_VV, OP_COMPRESS};
  endfunction

  function automatic bit uses_mask(instr_t in);
    return !in.vm && in.op != OP_COMPRESS;
  endfunction

  function automatic bit ranges_overlap(int base_a, int count_a, int base_b, int count_b);
    return (base_a < base_b + count_b) && (base_b < base_a + count_a);
  endfunction

  function automatic string op_name(bit [3:0] op);
    case (op)
      OP_SLIDEUP:    return "vslideup";
      OP_SLIDEDOWN:  return "vslidedown";
      OP_SLIDE1UP:   return "vslide1up";
      OP_SLIDE1DOWN: return "vslide1down";
      OP_GATHER_VV:  return "vrgather.vv";
      OP_GATHER_VX:  return "vrgather.vx";
      OP_COMPRESS:   return "vcompress.vm";
      OP_REVERSE:    return "vreverse";
      default:       return $sformatf("illegal%0d", op);
    endcase
  endfunction

  function automatic string instr_text(instr_t in);
    return $sformatf("%s v%0d, v%0d, v%0d vm=%0d lmul=%0d vl=%0d x=0x%0h",
                     op_name(in.op), in.vd, in.vs2, in.vs1, in.vm, 1 << in.lmul, in.vl, in.scalar);
  endfunction

  // Refusal causes at issue; an empty result means the instruction executes.
  function automatic bit [3:0] refusal(instr_t in);
    bit [3:0] cause;
    int regs;
    cause = 4'b0000;
    regs = group_regs(in);
    if (in.op > OP_REVERSE) begin
      cause |= ERR_ILLEGAL;
      return cause;
    end
    if (in.vl > vlmax(in))
      cause |= ERR_VL;
    if ((in.vd % regs) != 0 || (in.vs2 % regs) != 0)
      cause |= ERR_ALIGN;
    if (in.op == OP_GATHER_VV && (in.vs1 % regs) != 0)
      cause |= ERR_ALIGN;
    if (in.op inside {OP_SLIDEUP, OP_SLIDE1UP, OP_GATHER_VV, OP_GATHER_VX, OP_COMPRESS, OP_REVERSE}
        && ranges_overlap(in.vd, regs, in.vs2, regs))
      cause |= ERR_OVERLAP;
    if (in.op == OP_GATHER_VV && ranges_overlap(in.vd, regs, in.vs1, regs))
      cause |= ERR_OVERLAP;
    if (in.op == OP_COMPRESS && ranges_overlap(in.vd, regs, in.vs1, 1))
      cause |= ERR_OVERLAP;
    if (uses_mask(in) && in.vd == 0)
      cause |= ERR_OVERLAP;
    return cause;
  endfunction

  // Source element of vs2 that feeds destination element i (-1: none, -2: scalar, -3: zero).
  function automatic longint source_element(instr_t in, int i, bit [63:0] index);
    longint unsigned maxel;
    maxel = vlmax(in);
    case (in.op)
      OP_SLIDEUP: begin
        if (in.scalar > i)
          return -1;
        return i - longint'(in.scalar);
      end
      OP_SLIDEDOWN: begin
        if (in.scalar >= maxel || longint'(in.scalar) + i >= maxel)
          return -3;
        return i + longint'(in.scalar);
      end
      OP_SLIDE1UP:
        return (i == 0) ? -2 : i - 1;
      OP_SLIDE1DOWN:
        return (i == in.vl - 1) ? -2 : i + 1;
      OP_GATHER_VV, OP_GATHER_VX:
        return (index >= maxel) ? -3 : longint'(index);
      OP_REVERSE:
        return in.vl - 1 - i;
      default:
        return -1;
    endcase
  endfunction

  class vperm_model;
    bit [63:0] data [NUM_REGS][REG_ELEMS];
    bit        known [NUM_REGS][REG_ELEMS];

    function new();
      for (int r = 0; r < NUM_REGS; r++)
        for (int e = 0; e < REG_ELEMS; e++) begin
          data[r][e] = '0;
          known[r][e] = 1'b0;
        end
    endfunction

    // Word access by tile address
    function bit [63:0] read_word(int tile, bit [9:0] addr);
      return data[addr[9:5]][addr[4:0] * NUM_TILES + tile];
    endfunction

    function bit word_known(int tile, bit [9:0] addr);
      return known[addr[9:5]][addr[4:0] * NUM_TILES + tile];
    endfunction

    function void write_word(int tile, bit [9:0] addr, bit [63:0] value);
      data[addr[9:5]][addr[4:0] * NUM_TILES + tile] = value;
      known[addr[9:5]][addr[4:0] * NUM_TILES + tile] = 1'b1;
    endfunction

    function void forget_word(int tile, bit [9:0] addr);
      known[addr[9:5]][addr[4:0] * NUM_TILES + tile] = 1'b0;
    endfunction

    function void forget_group(int base, int regs);
      for (int r = base; r < base + regs && r < NUM_REGS; r++)
        for (int e = 0; e < REG_ELEMS; e++)
          known[r][e] = 1'b0;
    endfunction

    // Group element access
    function bit [63:0] group_get(int base, int i);
      return data[base + i / REG_ELEMS][i % REG_ELEMS];
    endfunction

    function void group_set(int base, int i, bit [63:0] value);
      data[base + i / REG_ELEMS][i % REG_ELEMS] = value;
      known[base + i / REG_ELEMS][i % REG_ELEMS] = 1'b1;
    endfunction

    // Mask bit i of a register, as RVV lays it out: bit i of the 16 Kibit register
    function bit mask_bit(int register, int i);
      return data[register][i / 64][i % 64];
    endfunction

    function bit active(instr_t in, int i);
      return !uses_mask(in) || mask_bit(0, i);
    endfunction

    // Destination element values and write enables of one instruction
    function void evaluate(instr_t in, ref bit [63:0] result [], ref bit enable []);
      int maxel;
      int count;
      longint source;
      bit [63:0] index;
      maxel = vlmax(in);
      result = new[maxel];
      enable = new[maxel];
      for (int i = 0; i < maxel; i++) begin
        result[i] = group_get(in.vd, i);
        enable[i] = 1'b0;
      end

      if (in.op == OP_COMPRESS) begin
        count = 0;
        for (int i = 0; i < in.vl; i++)
          if (mask_bit(in.vs1, i)) begin
            result[count] = group_get(in.vs2, i);
            enable[count] = 1'b1;
            count++;
          end
        return;
      end

      for (int i = 0; i < in.vl; i++) begin
        if (!active(in, i))
          continue;
        index = (in.op == OP_GATHER_VV) ? group_get(in.vs1, i) : in.scalar;
        source = source_element(in, i, index);
        if (source == -1)
          continue;
        enable[i] = 1'b1;
        if (source == -2)
          result[i] = in.scalar;
        else if (source == -3)
          result[i] = '0;
        else
          result[i] = group_get(in.vs2, int'(source));
      end
    endfunction

    // Apply one instruction in program order; returns the refusal cause
    function bit [3:0] execute(instr_t in);
      bit [63:0] result [];
      bit enable [];
      bit [3:0] cause;
      cause = refusal(in);
      if (cause != 0)
        return cause;
      evaluate(in, result, enable);
      for (int i = 0; i < result.size(); i++)
        if (enable[i])
          group_set(in.vd, i, result[i]);
      return cause;
    endfunction

    // Passes of vs2 (count, in pass order) that destination pass p needs
    function int vs2_passes_needed(instr_t in, int p);
      int needed;
      longint source;
      bit [63:0] index;
      needed = 0;
      for (int i = p * NUM_TILES; i < (p + 1) * NUM_TILES && i < in.vl; i++) begin
        if (!active(in, i))
          continue;
        index = (in.op == OP_GATHER_VV) ? group_get(in.vs1, i) : in.scalar;
        source = source_element(in, i, index);
        if (source >= 0 && int'(source / NUM_TILES) + 1 > needed)
          needed = int'(source / NUM_TILES) + 1;
      end
      return needed;
    endfunction

    // Whether the instruction writes any element of destination pass p
    function bit pass_modified(instr_t in, int p);
      bit [63:0] result [];
      bit enable [];
      evaluate(in, result, enable);
      for (int i = p * NUM_TILES; i < (p + 1) * NUM_TILES; i++)
        if (enable[i])
          return 1'b1;
      return 1'b0;
    endfunction

    // Per destination pass: vs2 passes needed and whether anything is written
    function void pass_requirements(instr_t in, ref int needed [], ref bit modified []);
      bit [63:0] result [];
      bit enable [];
      evaluate(in, result, enable);
      needed = new[group_passes(in)];
      modified = new[group_passes(in)];
      for (int p = 0; p < group_passes(in); p++) begin
        needed[p] = vs2_passes_needed(in, p);
        modified[p] = 1'b0;
        for (int i = p * NUM_TILES; i < (p + 1) * NUM_TILES; i++)
          if (enable[i])
            modified[p] = 1'b1;
      end
    endfunction

    function int elements_written(instr_t in);
      bit [63:0] result [];
      bit enable [];
      int count;
      evaluate(in, result, enable);
      count = 0;
      foreach (enable[i])
        count += enable[i];
      return count;
    endfunction
  endclass

endpackage
