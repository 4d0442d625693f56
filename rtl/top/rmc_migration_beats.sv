// Migration write beat engine

module rmc_migration_beats
  import rmc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // granted write headers
  input  logic               push_valid,
  input  logic               push_slot,
  input  logic               push_table,
  input  logic [1:0]         push_chan,
  input  logic [TAG_W-1:0]   push_tag,
  input  logic [5:0]         push_line,
  input  logic [2:0]         push_index,
  input  logic [30:0]        push_entry,
  output logic [2:0]         queue_count,

  // staging buffers
  output logic [1:0]         buffer_read,
  output logic [7:0]         buffer_addr,
  input  logic [127:0]       buffer_rdata0,
  input  logic [127:0]       buffer_rdata1,

  // write data port
  output logic               mig_wr_valid,
  input  logic               mig_wr_ready,
  output logic [1:0]         mig_wr_chan,
  output logic [TAG_W-1:0]   mig_wr_tag,
  output logic [1:0]         mig_wr_beat,
  output logic [15:0]        mig_wr_strb,
  output logic [127:0]       mig_wr_data,

  // accepted beats
  output logic               beat_sent_valid,
  output logic               beat_sent_slot,
  output logic               beat_sent_table
);

  localparam int QUEUE_DEPTH = 4;
  localparam int OUT_DEPTH = 3;

  typedef struct packed {
    logic             slot;
    logic             table_write;
    logic [1:0]       chan;
    logic [TAG_W-1:0] tag;
    logic [5:0]       line;
    logic [2:0]       index;
    logic [30:0]      entry;
  } header_t;

  typedef struct packed {
    logic             slot;
    logic             table_write;
    logic [1:0]       chan;
    logic [TAG_W-1:0] tag;
    logic [1:0]       beat;
    logic [15:0]      strb;
    logic [127:0]     data;
  } beat_t;

  header_t     queue_q [QUEUE_DEPTH];
  logic [1:0]  queue_read_q;
  logic [1:0]  queue_write_q;
  logic [2:0]  queue_count_q;
  header_t     head;

  logic [1:0]  beat_q;
  logic        issue;
  logic        issue_last;

  logic        stage_valid_q;
  logic        stage_slot_q;
  logic        stage_table_q;
  logic [1:0]  stage_chan_q;
  logic [TAG_W-1:0] stage_tag_q;
  logic [2:0]  stage_index_q;
  logic [30:0] stage_entry_q;
  logic [1:0]  stage_beat_q;
  logic [15:0] stage_strb;
  logic [63:0] stage_entry;
  beat_t       stage_out;

  beat_t       out_q [OUT_DEPTH];
  logic [OUT_DEPTH-1:0] out_valid_q;
  logic [1:0]  out_count_q;
  logic        out_pop;
  beat_t       out_head;

  // Queue granted write headers
  assign head = queue_q[queue_read_q];

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_q[queue_write_q] <= {push_slot, push_table, push_chan, push_tag, push_line, push_index, push_entry};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read_q <= '0;
      queue_write_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (push_valid) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (issue_last) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      if (push_valid && !issue_last) begin
        queue_count_q <= queue_count_q + 3'd1;
      end else if (issue_last && !push_valid) begin
        queue_count_q <= queue_count_q - 3'd1;
      end
    end
  end

  assign queue_count = queue_count_q;

  // Issue one beat a cycle while the output has a free place for it
  assign issue = queue_count_q != 3'd0 && ({1'b0, out_count_q} + {1'b0, stage_valid_q}) < 3'(OUT_DEPTH);
  assign issue_last = issue && beat_q == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else if (issue) begin
      beat_q <= beat_q + 2'd1;
    end
  end

  // Read the staging buffer for a copy beat
  assign buffer_read[0] = issue && !head.table_write && !head.slot;
  assign buffer_read[1] = issue && !head.table_write && head.slot;
  assign buffer_addr = {head.line, beat_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_slot_q <= head.slot;
      stage_table_q <= head.table_write;
      stage_chan_q <= head.chan;
      stage_tag_q <= head.tag;
      stage_index_q <= head.index;
      stage_entry_q <= head.entry;
      stage_beat_q <= beat_q;
    end
  end

  // Place the table entry on its half of its beat
  assign stage_entry = {33'd0, stage_entry_q};

  always_comb begin
    stage_strb = 16'hFFFF;
    if (stage_table_q) begin
      if (stage_beat_q != stage_index_q[2:1]) begin
        stage_strb = 16'h0000;
      end else if (stage_index_q[0]) begin
        stage_strb = 16'hFF00;
      end else begin
        stage_strb = 16'h00FF;
      end
    end
  end

  always_comb begin
    stage_out.slot = stage_slot_q;
    stage_out.table_write = stage_table_q;
    stage_out.chan = stage_chan_q;
    stage_out.tag = stage_tag_q;
    stage_out.beat = stage_beat_q;
    stage_out.strb = stage_strb;
    if (stage_table_q) begin
      stage_out.data = {stage_entry, stage_entry};
    end else if (stage_slot_q) begin
      stage_out.data = buffer_rdata1;
    end else begin
      stage_out.data = buffer_rdata0;
    end
  end

  // Hold beats in a shifting output queue so that the port is driven from flops
  assign out_pop = out_valid_q[0] && mig_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= '0;
      out_count_q <= '0;
    end else begin
      if (out_pop && !stage_valid_q) begin
        out_count_q <= out_count_q - 2'd1;
      end else if (stage_valid_q && !out_pop) begin
        out_count_q <= out_count_q + 2'd1;
      end

      for (int i = 0; i < OUT_DEPTH; i++) begin
        if (out_pop) begin
          if (i == OUT_DEPTH - 1) begin
            out_valid_q[i] <= stage_valid_q && out_count_q == 2'(i + 1);
          end else begin
            out_valid_q[i] <= out_valid_q[i+1] || (stage_valid_q && out_count_q == 2'(i + 1));
          end
        end else begin
          out_valid_q[i] <= out_valid_q[i] || (stage_valid_q && out_count_q == 2'(i));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (out_pop) begin
        if (stage_valid_q && out_count_q == 2'(i + 1)) begin
          out_q[i] <= stage_out;
        end else if (i < OUT_DEPTH - 1) begin
          out_q[i] <= out_q[i+1];
        end
      end else if (stage_valid_q && out_count_q == 2'(i)) begin
        out_q[i] <= stage_out;
      end
    end
  end

  // Drive the write data port
  assign out_head = out_q[0];
  assign mig_wr_valid = out_valid_q[0];
  assign mig_wr_chan = out_head.chan;
  assign mig_wr_tag = out_head.tag;
  assign mig_wr_beat = out_head.beat;
  assign mig_wr_strb = out_head.strb;
  assign mig_wr_data = out_head.data;

  assign beat_sent_valid = out_pop;
  assign beat_sent_slot = out_head.slot;
  assign beat_sent_table = out_head.table_write;

endmodule
