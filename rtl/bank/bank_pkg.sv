// Remap bank definitions

package bank_pkg;

  import rmc_pkg::*;

  // sizes
  localparam int WAYS = 4;
  localparam int SLOTS = 14;
  localparam int SLOT_W = 4;
  localparam int MISS_ENTRIES = 8;
  localparam int MISS_ID_W = 3;
  localparam int MISS_WAIT = 4;
  localparam int HOLD_ENTRIES = 32;
  localparam int HOLD_W = 5;
  localparam int OUT_CREDITS = 4;

  // cache entry code
  localparam int CODE_W = 64;
  localparam int DATA_W = 57;
  localparam int CHECK_W = 6;

  // held header keeps everything but the block number
  localparam int HELD_W = HDR_W - BLOCK_W;

  typedef struct packed {
    logic [BLOCK_W-1:0] frame;
    logic [1:0]         chan;
    logic               remapped;
  } location_t;

  typedef enum logic [1:0] {
    WATCH_IDLE,
    WATCH_QUERY,
    WATCH_ARMED,
    WATCH_RELEASE
  } watch_state_t;

  // Data bits fill the code-word positions that are not powers of two, in increasing order.
  function automatic logic [DATA_W-1:0][CHECK_W-1:0] position_table();
    int count;
    count = 0;
    position_table = '0;
    for (int p = 3; p < CODE_W; p++) begin
      if ((p & (p - 1)) != 0) begin
        position_table[count] = CHECK_W'(p);
        count++;
      end
    end
  endfunction

  localparam logic [DATA_W-1:0][CHECK_W-1:0] DATA_POSITION = position_table();

  function automatic logic [DATA_W-1:0] entry_data(input logic [CACHE_TAG_W-1:0] tag, input location_t location);
    entry_data = {5'b0, location.frame, location.chan, location.remapped, tag, 1'b1};
  endfunction

  function automatic location_t decode_location(input logic [DATA_W-1:0] data);
    decode_location = data[51:21];
  endfunction

  function automatic logic [HDR_W-1:0] rewrite_header(input logic [HDR_W-1:0] header, input logic [BLOCK_W-1:0] frame);
    rewrite_header = {header[HDR_W-1:LINE_W], frame, header[5:0]};
  endfunction

  function automatic logic [HELD_W-1:0] held_fields(input logic [HDR_W-1:0] header);
    held_fields = {header[HDR_W-1:LINE_W], header[5:0]};
  endfunction

  // Point the tree away from the way just used.
  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
    plru_touch = bits;
    plru_touch[0] = !way[1];
    if (way[1]) begin
      plru_touch[2] = !way[0];
    end else begin
      plru_touch[1] = !way[0];
    end
  endfunction

endpackage
