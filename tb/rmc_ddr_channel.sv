// DDR channel request port model
`include "tb/rmc_scoreboard.sv"
module rmc_ddr_channel
  import rmc_ref_model::*;
  import rmc_scoreboard::*;
(
  input  logic         clk,
  input  logic [1:0]   channel,
  input  logic         port_rst_n,
  input  logic         req_valid,
  input  logic [79:0]  req_hdr,
  output logic         req_credit,
  input  logic         wr_valid,
  input  logic         wr_ready,
  input  logic [1:0]   wr_chan,
  input  logic [15:0]  wr_tag,
  input  logic [1:0]   wr_beat,
  input  logic [15:0]  wr_strb,
  input  logic [127:0] wr_data
);

  typedef struct {
    logic [79:0] hdr;
    host_rec rec;
    longint unsigned ready_cycle;
  } slot_t;

  typedef struct {
    line_t data;
    bit [63:0] strobes;
  } write_line_t;

  // Service time settings
  int service_min = 20;
  int service_max = 60;
  int outlier_percent = 10;
  int pace = 1;
  bit stalled = 1'b0;
  longint unsigned last_finish = 0;
  int requests = 0;
  int max_in_use = 0;

  slot_t slots[$];
  write_line_t write_lines[logic [15:0]][$];
  write_line_t partial[logic [15:0]];
  int next_beat[logic [15:0]];
  int table_headers[logic [15:0]][$];
  logic [33:0] table_lines[logic [15:0]][$];
  logic port_rst_seen = 1'b1;

  initial req_credit = 1'b0;

  function automatic int service_time();
    if ($urandom_range(99) < outlier_percent)
      return $urandom_range(service_max + 40, service_min / 4 + 1);
    return $urandom_range(service_max, service_min);
  endfunction

  function automatic int matched_count(logic [15:0] tag);
    return table_headers.exists(tag) ? table_headers[tag].size() : 0;
  endfunction

  // Match table write headers with their data
  function automatic void match_table(logic [15:0] tag);
    while (table_lines.exists(tag) && table_lines[tag].size() > 0 &&
           write_lines.exists(tag) && write_lines[tag].size() > matched_count(tag)) begin
      logic [27:0] block;
      logic [33:0] line;
      write_line_t wl;
      line = table_lines[tag].pop_front();
      wl = write_lines[tag][matched_count(tag)];
      if (table_block(line, tag[7:5], block))
        table_write_data(block, wl.data[tag[7:5] * 64 +: 64]);
      table_headers[tag].push_back(1);
    end
  endfunction

  // Controller reset: finish accepted work, forget the port
  function automatic void port_reset();
    foreach (slots[i]) begin
      logic [79:0] hdr;
      hdr = slots[i].hdr;
      if (slots[i].rec != null) begin
        if (slots[i].rec.write)
          host_write_done(slots[i].rec, channel, hdr_line(hdr));
        else
          host_read_done(slots[i].rec, channel, hdr_line(hdr));
      end else if (hdr_opcode(hdr) == OP_INT_WRITE && write_lines.exists(hdr_tag(hdr)) && write_lines[hdr_tag(hdr)].size() > 0) begin
        write_line_t wl;
        wl = write_lines[hdr_tag(hdr)].pop_front();
        memory_write(channel, hdr_line(hdr), wl.data, wl.strobes);
      end
    end
    slots.delete();
    write_lines.delete();
    partial.delete();
    next_beat.delete();
    table_headers.delete();
    table_lines.delete();
  endfunction

  // Write data beats
  function automatic void take_beat();
    logic [15:0] tag;
    logic [15:0] expected_strobe;
    tag = wr_tag;
    if (!next_beat.exists(tag))
      next_beat[tag] = 0;
    if (int'(wr_beat) != next_beat[tag])
      error($sformatf("mig_wr beat %0d for tag %h on channel %0d, expected beat %0d", wr_beat, tag, channel, next_beat[tag]));
    expected_strobe = tag[15] ? 16'hFFFF : entry_strobe(tag[7:5], wr_beat);
    if (tag[15] == 1'b0 && tag[14] == 1'b0)
      error($sformatf("mig_wr beat with table read tag %h", tag));
    if (wr_strb != expected_strobe)
      error($sformatf("mig_wr strobes %h for tag %h beat %0d, expected %h", wr_strb, tag, wr_beat, expected_strobe));
    if (next_beat[tag] == 0)
      partial[tag] = '{default: 0};
    partial[tag].data[wr_beat * 128 +: 128] = wr_data;
    partial[tag].strobes[wr_beat * 16 +: 16] = wr_strb;
    if (tag[15])
      copy_write_beat(tag);
    if (next_beat[tag] == 3) begin
      write_lines[tag].push_back(partial[tag]);
      next_beat[tag] = 0;
      if (!tag[15])
        match_table(tag);
    end else begin
      next_beat[tag] = int'(wr_beat) + 1;
    end
  endfunction

  // Oldest request
  function automatic bit execute_head();
    slot_t head;
    logic [15:0] tag;
    return_t ret;
    head = slots[0];
    tag = hdr_tag(head.hdr);
    if (head.rec != null) begin
      if (head.rec.write)
        host_write_done(head.rec, channel, hdr_line(head.hdr));
      else
        host_read_done(head.rec, channel, hdr_line(head.hdr));
    end else if (hdr_opcode(head.hdr) == OP_INT_READ) begin
      ret.chan = channel;
      ret.tag = tag;
      ret.line = hdr_line(head.hdr);
      ret.data = memory_read(channel, hdr_line(head.hdr));
      ret.held = 0;
      returns.push_back(ret);
    end else begin
      write_line_t wl;
      if (!write_lines.exists(tag) || write_lines[tag].size() == 0)
        return 0;
      if (!tag[15] && (!table_headers.exists(tag) || table_headers[tag].size() == 0))
        return 0;
      wl = write_lines[tag].pop_front();
      if (!tag[15])
        void'(table_headers[tag].pop_front());
      memory_write(channel, hdr_line(head.hdr), wl.data, wl.strobes);
    end
    void'(slots.pop_front());
    return 1;
  endfunction

  always @(negedge clk) begin
    req_credit <= 1'b0;

    // Ignore the port until the core reset has acted at power-up
    if (!core_reset_acted) begin
      port_rst_seen = 1'b1;

    // A header in the first cycle of the reset is dropped, as a controller in reset would
    end else if (!port_rst_n) begin
      if (req_valid && port_rst_seen)
        note($sformatf("ddr%0d_req_valid high in the first cycle of ddr%0d_rst_n low, header %h dropped", channel, channel, req_hdr));
      else if (req_valid)
        error($sformatf("ddr%0d_req_valid high while ddr%0d_rst_n is low", channel, channel));
      if (port_rst_seen)
        port_reset();
      port_rst_seen = 1'b0;
    end else begin
      port_rst_seen = 1'b1;

      // Take a new request
      if (req_valid) begin
        slot_t slot;
        if (slots.size() >= DDR_SLOTS)
          error($sformatf("channel %0d got a request with all %0d slots busy", channel, DDR_SLOTS));
        slot.hdr = req_hdr;
        slot.rec = null;
        slot.ready_cycle = cycle + longint'(service_time());
        if (slots.size() > 0 && slots[$].ready_cycle > slot.ready_cycle)
          slot.ready_cycle = slots[$].ready_cycle;
        port_send(channel, req_hdr);
        if (req_hdr[39])
          internal_depart(channel, req_hdr);
        else
          slot.rec = host_depart(channel, req_hdr);
        if (hdr_opcode(req_hdr) == OP_INT_WRITE && !req_hdr[55]) begin
          table_lines[hdr_tag(req_hdr)].push_back(hdr_line(req_hdr));
          match_table(hdr_tag(req_hdr));
        end
        slots.push_back(slot);
        requests++;
        if (slots.size() > max_in_use)
          max_in_use = slots.size();
      end

      // Collect write data
      if (wr_valid && wr_ready && wr_chan == channel)
        take_beat();

      // Finish the oldest request, at most one every pace cycles
      if (!stalled && slots.size() > 0 && slots[0].ready_cycle <= cycle && cycle >= last_finish + longint'(pace))
        if (execute_head()) begin
          req_credit <= 1'b1;
          last_finish = cycle;
        end
    end
  end

endmodule
