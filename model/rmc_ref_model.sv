// Brodick-RMC reference model
`ifndef RMC_REF_MODEL_SV
`define RMC_REF_MODEL_SV
package rmc_ref_model;

  // Header fields
  localparam logic [5:0] OP_HOST_READ  = 6'b000000;
  localparam logic [5:0] OP_HOST_WRITE = 6'b000001;
  localparam logic [5:0] OP_INT_READ   = 6'b100000;
  localparam logic [5:0] OP_INT_WRITE  = 6'b100001;

  // Register offsets
  localparam logic [11:0] CSR_ID             = 12'h000;
  localparam logic [11:0] CSR_CTRL           = 12'h004;
  localparam logic [11:0] CSR_STATUS         = 12'h008;
  localparam logic [11:0] CSR_TABLE_BASE     = 12'h010;
  localparam logic [11:0] CSR_HOT_THRESHOLD  = 12'h014;
  localparam logic [11:0] CSR_EPOCH          = 12'h018;
  localparam logic [11:0] CSR_LOAD_THRESHOLD = 12'h01C;
  localparam logic [11:0] CSR_FREE_PUSH      = 12'h020;
  localparam logic [11:0] CSR_FREE_COUNT     = 12'h024;
  localparam logic [11:0] CSR_MIG_COUNT      = 12'h028;
  localparam logic [11:0] CSR_CANCEL_COUNT   = 12'h02C;
  localparam logic [11:0] CSR_ECC_INJECT     = 12'h030;
  localparam logic [11:0] CSR_ECC_CORRECTED  = 12'h034;
  localparam logic [11:0] CSR_ECC_DETECTED   = 12'h038;
  localparam logic [11:0] CSR_LOAD           = 12'h03C;
  localparam logic [11:0] CSR_PLL_DIV        = 12'h040;
  localparam logic [11:0] CSR_PLL_CTRL       = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h524D_4301;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Sizes
  localparam int CHANNELS      = 4;
  localparam int DDR_SLOTS     = 8;
  localparam int BANK_QUEUE    = 14;
  localparam int FREE_FRAMES   = 64;
  localparam int LINES         = 64;
  localparam int HIT_LATENCY   = 8;
  localparam int HIT_LIMIT     = 9;
  localparam int PASS_CYCLES   = 2;

  function automatic logic [33:0] hdr_line(logic [79:0] hdr);
    return hdr[33:0];
  endfunction

  function automatic logic [27:0] hdr_block(logic [79:0] hdr);
    return hdr[33:6];
  endfunction

  function automatic logic [5:0] hdr_opcode(logic [79:0] hdr);
    return hdr[39:34];
  endfunction

  function automatic logic [15:0] hdr_tag(logic [79:0] hdr);
    return hdr[55:40];
  endfunction

  function automatic logic [23:0] hdr_attr(logic [79:0] hdr);
    return hdr[79:56];
  endfunction

  function automatic logic [79:0] make_hdr(logic [23:0] attr, logic [15:0] tag, logic [5:0] opcode, logic [33:0] line);
    return {attr, tag, opcode, line};
  endfunction

  // Home channel and bank
  function automatic logic [1:0] home_channel(logic [27:0] block);
    return {^(block & 28'h5B1_C6AA), ^(block & 28'h8E3_7A55)};
  endfunction

  // Cache index
  function automatic logic [7:0] cache_set(logic [27:0] block);
    return block[7:0];
  endfunction

  function automatic logic [19:0] cache_tag(logic [27:0] block);
    return block[27:8];
  endfunction

  // Sketch rows
  function automatic logic [9:0] sketch_index0(logic [27:0] block);
    return block[9:0] ^ block[19:10] ^ {2'b0, block[27:20]};
  endfunction

  function automatic logic [9:0] sketch_index1(logic [27:0] block);
    return block[19:10] ^ {block[4:0], block[9:5]} ^ {block[27:20], 2'b0};
  endfunction

  // Remap table
  function automatic logic [33:0] table_line(logic [27:0] table_base, logic [27:0] block);
    return {table_base, 6'b0} + 34'(block[27:3]);
  endfunction

  function automatic logic [1:0] table_channel(logic [27:0] table_base, logic [27:0] block);
    logic [33:0] line;
    line = table_line(table_base, block);
    return home_channel(line[33:6]);
  endfunction

  function automatic logic [63:0] table_entry(logic [27:0] frame, logic [1:0] chan, logic remapped);
    return {33'b0, remapped, chan, frame};
  endfunction

  // Internal tags
  function automatic logic [15:0] table_tag(logic write, logic [2:0] index, logic [1:0] bank, logic [2:0] miss_id);
    return {1'b0, write, 6'b0, index, bank, miss_id};
  endfunction

  function automatic logic [15:0] copy_tag(logic buffer, logic [5:0] line);
    return {1'b1, 8'b0, buffer, line};
  endfunction

  function automatic bit internal_tag_legal(logic [15:0] tag);
    if (tag[15])
      return tag[14:7] == 8'b0;
    return tag[13:8] == 6'b0 && (!tag[14] || tag[2:0] == 3'b0);
  endfunction

  // Table write strobes for one entry
  function automatic logic [15:0] entry_strobe(logic [2:0] index, logic [1:0] beat);
    if (beat != index[2:1])
      return 16'h0000;
    return index[0] ? 16'hFF00 : 16'h00FF;
  endfunction

  // Cache entry data bits
  function automatic logic [56:0] entry_data(logic valid, logic [19:0] tag, logic remapped, logic [1:0] chan, logic [27:0] frame);
    return {5'b0, frame, chan, remapped, tag, valid};
  endfunction

  // SEC-DED (64,57) encode
  function automatic logic [63:0] secded_encode(logic [56:0] data);
    logic [63:0] code;
    int k;
    code = '0;
    k = 0;
    for (int p = 3; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        code[p] = data[k];
        k++;
      end
    end
    for (int b = 0; b < 6; b++) begin
      logic parity;
      parity = 1'b0;
      for (int p = 3; p < 64; p++)
        if (((p >> b) & 1) == 1 && (p & (p - 1)) != 0)
          parity ^= code[p];
      code[1 << b] = parity;
    end
    code[0] = ^code[63:1];
    return code;
  endfunction

  // SEC-DED decode: status 0 clean, 1 corrected, 2 double error
  function automatic logic [56:0] secded_decode(logic [63:0] code, output int status);
    logic [63:0] fixed;
    logic [5:0] syndrome;
    logic overall;
    logic [56:0] data;
    int k;
    syndrome = '0;
    for (int p = 1; p < 64; p++)
      if (code[p])
        syndrome ^= 6'(p);
    overall = ^code;
    fixed = code;
    status = 0;
    if (overall) begin
      fixed[syndrome] = ~fixed[syndrome];
      status = 1;
    end else if (syndrome != 0) begin
      status = 2;
    end
    k = 0;
    data = '0;
    for (int p = 3; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        data[k] = fixed[p];
        k++;
      end
    end
    return data;
  endfunction

  // Load average step
  function automatic int load_step(int load, int credits_in_use);
    int diff;
    diff = credits_in_use * 16 - load;
    return load + (diff >>> 3);
  endfunction

  // Steady load with a constant number of credits in use
  function automatic int load_settle(int load, int credits_in_use, int cycles);
    for (int i = 0; i < cycles; i++)
      load = load_step(load, credits_in_use);
    return load;
  endfunction

  // Free list refill. The four channel queues share one list of FREE_FRAMES, and each migration in
  // progress keeps a place for the frame that it may give back.
  function automatic bit free_push_refused(int queued, int migrating, logic [1:0] chan, logic [27:0] frame);
    return queued + migrating >= FREE_FRAMES || home_channel(frame) != chan;
  endfunction

  // Frames of one channel in FREE_COUNT
  function automatic int free_count_field(logic [31:0] value, int chan);
    return int'(value[chan * 8 +: 7]);
  endfunction

  // Target channel choice
  function automatic int pick_target(int loads[CHANNELS], int free_count[CHANNELS], int low);
    int best;
    best = -1;
    for (int c = 0; c < CHANNELS; c++)
      if (loads[c] < low && free_count[c] > 0)
        if (best < 0 || loads[c] < loads[best])
          best = c;
    return best;
  endfunction

  // Register file of the CSR block
  class csr_model;
    logic [31:0] ctrl;
    logic [31:0] table_base;
    logic [31:0] hot_threshold;
    logic [31:0] epoch;
    logic [31:0] load_threshold;
    logic [31:0] ecc_inject;
    logic [31:0] pll_div;
    logic [31:0] pll_ctrl;

    function new();
      reset_core();
      reset_ref();
    endfunction

    function void reset_core();
      ctrl = 0;
      table_base = 0;
      hot_threshold = 16;
      epoch = 32'h0001_0000;
      load_threshold = 32'h0000_7040;
      ecc_inject = 0;
    endfunction

    function void reset_ref();
      pll_div = 10;
      pll_ctrl = 1;
    endfunction

    static function bit mapped(logic [11:0] addr);
      case (addr)
        CSR_ID, CSR_CTRL, CSR_STATUS, CSR_TABLE_BASE, CSR_HOT_THRESHOLD, CSR_EPOCH,
        CSR_LOAD_THRESHOLD, CSR_FREE_PUSH, CSR_FREE_COUNT, CSR_MIG_COUNT, CSR_CANCEL_COUNT,
        CSR_ECC_INJECT, CSR_ECC_CORRECTED, CSR_ECC_DETECTED, CSR_LOAD, CSR_PLL_DIV, CSR_PLL_CTRL:
          return 1;
        default:
          return 0;
      endcase
    endfunction

    static function bit ref_domain(logic [11:0] addr);
      return addr == CSR_PLL_DIV || addr == CSR_PLL_CTRL;
    endfunction

    static function logic [31:0] writable_mask(logic [11:0] addr);
      case (addr)
        CSR_CTRL:           return 32'h0000_0003;
        CSR_TABLE_BASE:     return 32'h0FFF_FFFF;
        CSR_HOT_THRESHOLD:  return 32'h0000_00FF;
        CSR_EPOCH:          return 32'h00FF_FFFF;
        CSR_LOAD_THRESHOLD: return 32'h0000_FFFF;
        CSR_PLL_DIV:        return 32'h0000_00FF;
        CSR_PLL_CTRL:       return 32'h0000_0001;
        default:            return 32'h0;
      endcase
    endfunction

    static function logic [31:0] strobe_mask(logic [3:0] strb);
      return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    endfunction

    // Stored value of ID and the RW registers
    function logic [31:0] stored(logic [11:0] addr);
      case (addr)
        CSR_ID:             return ID_VALUE;
        CSR_CTRL:           return ctrl;
        CSR_TABLE_BASE:     return table_base;
        CSR_HOT_THRESHOLD:  return hot_threshold;
        CSR_EPOCH:          return epoch;
        CSR_LOAD_THRESHOLD: return load_threshold;
        CSR_PLL_DIV:        return pll_div;
        CSR_PLL_CTRL:       return pll_ctrl;
        default:            return 32'h0;
      endcase
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      logic [31:0] mask;
      logic [31:0] value;
      mask = writable_mask(addr) & strobe_mask(strb);
      value = (stored(addr) & ~mask) | (data & mask);
      case (addr)
        CSR_CTRL:           ctrl = value;
        CSR_TABLE_BASE:     table_base = value;
        CSR_HOT_THRESHOLD:  hot_threshold = value;
        CSR_EPOCH:          epoch = value;
        CSR_LOAD_THRESHOLD: load_threshold = value;
        CSR_PLL_DIV:        pll_div = value;
        CSR_PLL_CTRL:       pll_ctrl = value;
        default:            ;
      endcase
    endfunction
  endclass

  // Per-block order of accepted headers
  class order_model;
    longint unsigned pending[logic [27:0]][$];

    function void accept(logic [27:0] block, longint unsigned serial);
      pending[block].push_back(serial);
    endfunction

    // Return 1 when serial is the oldest header still waiting for its block
    function bit depart(logic [27:0] block, longint unsigned serial);
      if (!pending.exists(block) || pending[block].size() == 0)
        return 0;
      if (pending[block][0] != serial)
        return 0;
      void'(pending[block].pop_front());
      if (pending[block].size() == 0)
        pending.delete(block);
      return 1;
    endfunction

    function void forget(logic [27:0] block, longint unsigned serial);
      if (!pending.exists(block))
        return;
      foreach (pending[block][i])
        if (pending[block][i] == serial) begin
          pending[block].delete(i);
          break;
        end
      if (pending[block].size() == 0)
        pending.delete(block);
    endfunction

    function void clear();
      pending.delete();
    endfunction
  endclass

endpackage

`endif
