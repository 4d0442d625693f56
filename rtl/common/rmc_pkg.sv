// Brodick-RMC shared definitions

package rmc_pkg;

  // header fields
  localparam int HDR_W = 80;
  localparam int LINE_W = 34;
  localparam int BLOCK_W = 28;
  localparam int OPCODE_LSB = 34;
  localparam int OPCODE_W = 6;
  localparam int TAG_LSB = 40;
  localparam int TAG_W = 16;
  localparam int ATTR_LSB = 56;

  // opcode bits that this block reads or sets
  localparam int OP_WRITE_BIT = OPCODE_LSB;
  localparam int OP_INTERNAL_BIT = OPCODE_LSB + 5;
  localparam logic [OPCODE_W-1:0] OP_INT_READ = 6'b100000;
  localparam logic [OPCODE_W-1:0] OP_INT_WRITE = 6'b100001;

  // internal tag layout
  localparam int ITAG_COPY_BIT = 15;
  localparam int ITAG_TBL_WRITE_BIT = 14;

  // channel hash and cache index
  localparam logic [BLOCK_W-1:0] HOME_MASK0 = 28'h8E3_7A55;
  localparam logic [BLOCK_W-1:0] HOME_MASK1 = 28'h5B1_C6AA;
  localparam int SET_W = 8;
  localparam int CACHE_TAG_W = 20;

  // DDR controller slots per channel
  localparam int DDR_CREDITS = 8;

  // remap-table entry in device DRAM
  localparam int TE_FRAME_LSB = 0;
  localparam int TE_CHAN_LSB = 28;
  localparam int TE_REMAPPED_BIT = 30;

  function automatic logic [1:0] home_channel(input logic [BLOCK_W-1:0] block);
    home_channel = {^(block & HOME_MASK1), ^(block & HOME_MASK0)};
  endfunction

  function automatic logic [SET_W-1:0] cache_set(input logic [BLOCK_W-1:0] block);
    cache_set = block[SET_W-1:0];
  endfunction

  function automatic logic [CACHE_TAG_W-1:0] cache_tag(input logic [BLOCK_W-1:0] block);
    cache_tag = block[BLOCK_W-1:SET_W];
  endfunction

  function automatic logic [9:0] sketch_index0(input logic [BLOCK_W-1:0] block);
    sketch_index0 = block[9:0] ^ block[19:10] ^ {2'b00, block[27:20]};
  endfunction

  function automatic logic [9:0] sketch_index1(input logic [BLOCK_W-1:0] block);
    sketch_index1 = block[19:10] ^ {block[4:0], block[9:5]} ^ {block[27:20], 2'b00};
  endfunction

endpackage
