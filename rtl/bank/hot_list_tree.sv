// Hot list search tree

module hot_list_tree #(
  parameter int ENTRIES = 16,
  parameter int KEY_W = 9,
  parameter bit FIND_MAX = 1'b1,
  localparam int INDEX_W = $clog2(ENTRIES)
) (
  input  logic                          clk,
  input  logic [ENTRIES-1:0][KEY_W-1:0] keys,
  output logic [INDEX_W-1:0]            best_index
);

  localparam int LEVELS = INDEX_W;
  localparam int WIDTH = 1 << LEVELS;

  // Pad with keys that lose every comparison
  localparam logic [KEY_W-1:0] PAD_KEY = FIND_MAX ? '0 : '1;

  // Prefer the left key on a tie
  function automatic logic right_wins(input logic [KEY_W-1:0] left_key, input logic [KEY_W-1:0] right_key);
    if (FIND_MAX) begin
      right_wins = right_key > left_key;
    end else begin
      right_wins = right_key < left_key;
    end
  endfunction

  // Compare pairs level by level
  // Every second level and the root end in a register, so the index
  // trails the keys by one cycle for each two levels.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int NODES = WIDTH >> l;

    logic [NODES-1:0][KEY_W-1:0]   level_key;
    logic [NODES-1:0][INDEX_W-1:0] level_index;

    if (l == 0) begin : g_leaf
      for (genvar i = 0; i < NODES; i++) begin : g_node
        if (i < ENTRIES) begin : g_entry
          assign level_key[i] = keys[i];
        end else begin : g_pad
          assign level_key[i] = PAD_KEY;
        end
        assign level_index[i] = INDEX_W'(i);
      end
    end else begin : g_compare
      for (genvar j = 0; j < NODES; j++) begin : g_node
        logic               take_right;
        logic [KEY_W-1:0]   node_key;
        logic [INDEX_W-1:0] node_index;

        assign take_right = right_wins(g_level[l-1].level_key[2*j], g_level[l-1].level_key[2*j+1]);
        assign node_key = take_right ? g_level[l-1].level_key[2*j+1] : g_level[l-1].level_key[2*j];
        assign node_index = take_right ? g_level[l-1].level_index[2*j+1] : g_level[l-1].level_index[2*j];

        if (l % 2 == 0) begin : g_stage
          logic [KEY_W-1:0]   held_key;
          logic [INDEX_W-1:0] held_index;

          always_ff @(posedge clk) begin
            held_key <= node_key;
            held_index <= node_index;
          end

          assign level_key[j] = held_key;
          assign level_index[j] = held_index;
        end else begin : g_pass
          assign level_key[j] = node_key;
          assign level_index[j] = node_index;
        end
      end
    end
  end

  // Register the root
  always_ff @(posedge clk) begin
    if (right_wins(g_level[LEVELS-1].level_key[0], g_level[LEVELS-1].level_key[1])) begin
      best_index <= g_level[LEVELS-1].level_index[1];
    end else begin
      best_index <= g_level[LEVELS-1].level_index[0];
    end
  end

endmodule
