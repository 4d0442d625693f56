// Brodick-RMC bench scoreboard
`ifndef RMC_SCOREBOARD_SV
`define RMC_SCOREBOARD_SV
`include "model/rmc_ref_model.sv"
package rmc_scoreboard;
  import rmc_ref_model::*;

  typedef bit [511:0] line_t;
  typedef bit [35:0] place_t;

  // Accepted host header
  class host_rec;
    longint unsigned serial;
    logic [79:0] hdr;
    bit write;
    longint unsigned accept_cycle;
    longint unsigned expected[$];
    longint unsigned prior[$];
    bit lone_hit;
  endclass

  // One location of a block from a given cycle on
  typedef struct {
    longint unsigned cycle;
    logic [1:0] chan;
    logic [27:0] frame;
  } place_change_t;

  // Migration seen at the ports, one per staging buffer
  typedef struct {
    bit active;
    bit table_sent;
    bit done;
    logic [27:0] block;
    logic [1:0] src_chan;
    logic [27:0] src_frame;
    bit src_remapped;
    bit dest_known;
    logic [1:0] dest_chan;
    logic [27:0] dest_frame;
    bit [63:0] reads;
    bit [63:0] writes;
    int return_beats;
    int write_beats;
    longint unsigned first_read;
    longint unsigned last_read;
    longint unsigned last_return;
    longint unsigned first_write;
    longint unsigned last_write;
    longint unsigned last_write_beat;
    longint unsigned table_cycle;
    int host_on_source;
    longint unsigned phase_host_base;
    longint unsigned phase_internal_base;
    int source_writes;
    logic [5:0] source_write_line;
  } migration_t;

  // One cycle of a host burst
  typedef struct {
    bit rd_on;
    logic [33:0] rd_line;
    bit wr_on;
    logic [33:0] wr_line;
  } burst_cycle_t;

  // Run state
  longint unsigned cycle = 0;
  int errors = 0;
  int notes = 0;
  bit verbose = 0;

  // Outputs are judged only once each domain's reset has acted
  bit core_reset_acted = 0;
  bit axi_reset_acted = 0;
  logic [27:0] table_base = 28'h0C0_0000;
  longint unsigned serial_next = 1;
  localparam logic [27:0] FRAME_POOL_BASE = 28'h0E0_0000;

  // Device memory
  line_t memory[place_t];

  // Host traffic records
  host_rec outstanding[logic [15:0]];
  longint unsigned allowed[logic [33:0]][$];
  order_model order = new();
  host_rec departing[$];
  bit touched[logic [27:0]];
  bit fetched[logic [27:0]];
  int table_reads[logic [27:0]];
  longint unsigned accepted_reads = 0;
  longint unsigned accepted_writes = 0;
  longint unsigned departed_host = 0;
  longint unsigned checked_reads = 0;
  longint unsigned max_latency = 0;
  int latency_by_bank[CHANNELS] = '{default: 0};
  int latency_bound = 2000;
  longint unsigned last_move[logic [27:0]];
  int late_headers = 0;

  // Wait of a header from the last beat of its table line to its DDR port, judged when a run sets
  // a limit
  int fill_wait_limit = 0;
  longint unsigned fill_wait_max = 0;
  int fill_waits_over = 0;
  bit fill_wait_flagged[longint unsigned];

  // Block locations
  bit remapped_block[logic [27:0]];
  logic [1:0] remap_chan[logic [27:0]];
  logic [27:0] remap_frame[logic [27:0]];
  place_change_t history[logic [27:0]][$];

  // Free frames and migrations
  bit free_pool[CHANNELS][logic [27:0]];
  int pool_next[CHANNELS] = '{default: 0};
  migration_t mig[2] = '{default: '{default: 0}};
  bit restarted[2] = '{0, 0};
  int migrations_done = 0;
  int migrations_cancelled = 0;
  int overlap_same_bank = 0;
  longint unsigned copy_read_cycles_max = 0;
  longint unsigned copy_write_cycles_max = 0;
  int host_on_source_max = 0;
  logic [27:0] completed_blocks[$];
  logic [27:0] cancelled_blocks[$];
  logic [27:0] started_blocks[$];

  // Channel loads rebuilt from the DDR ports. A migration is judged against the cycles in which
  // its target was below the low threshold, up to START_WINDOW cycles before its first copy read,
  // because the decision comes before the arm and may wait for the other buffer's read phase.
  localparam int START_WINDOW = 400;
  typedef struct {
    longint unsigned cycle;
    bit [CHANNELS-1:0] below_low;
  } load_state_t;
  bit load_judged = 0;
  int load_low = 0;
  int port_in_use[CHANNELS] = '{default: 0};
  bit port_credit[CHANNELS] = '{default: 0};
  int port_load[CHANNELS] = '{default: 0};
  load_state_t load_history[$];
  int load_dip_cycles = 0;
  bit [CHANNELS-1:0] start_targets[2] = '{'0, '0};

  // Return port lines
  typedef struct {
    logic [1:0] chan;
    logic [15:0] tag;
    logic [33:0] line;
    line_t data;
    bit held;
  } return_t;
  return_t returns[$];
  bit held_lines[logic [33:0]];
  longint unsigned fill_return_cycle[logic [27:0]];
  longint unsigned table_read_cycle[logic [27:0]];

  // Headers sent on each DDR port
  typedef struct {
    longint unsigned cycle;
    bit host;
  } sent_t;
  sent_t sent_log[CHANNELS][$];
  longint unsigned host_sent[CHANNELS] = '{default: 0};
  longint unsigned internal_sent[CHANNELS] = '{default: 0};

  // Port turns for host headers
  localparam int HEAD_WAIT_LIMIT = 16;
  localparam int PHASE_HOST_LIMIT = 21;
  localparam int INTERNAL_PER_HOST = 3;
  localparam int SENT_LOG_CYCLES = 8192;

  // A hit that finds its bank empty is at the head of its bank FIFO in cycle 7 after the handshake.
  // Headers on the pins from cycle 8, its own first cycle there, were arbitrated while it waited.
  localparam int HEAD_PIN_CYCLE = HIT_LATENCY;

  // A fill, update or arm in the bank near the handshake may stall the lookup and move the head
  // instant later than the count assumes, so such a header is not judged.
  localparam int QUIET_CYCLES = 32;
  int bank_outstanding[CHANNELS] = '{default: 0};
  host_rec lone_rec[CHANNELS] = '{default: null};
  longint unsigned bank_disturbed[CHANNELS] = '{default: 0};
  int head_judged = 0;
  int head_judged_copy = 0;
  int head_wait_max = 0;
  int phases_judged = 0;
  int phase_host_max = 0;

  // Step the rebuilt loads once a cycle with the credits in use at the ports
  function automatic void load_cycle(logic [CHANNELS-1:0] sent, logic [CHANNELS-1:0] credited, bit in_reset);
    load_state_t state;
    for (int c = 0; c < CHANNELS; c++) begin
      if (in_reset) begin
        port_in_use[c] = 0;
        port_credit[c] = 0;
        port_load[c] = 0;
      end else begin
        port_load[c] = load_step(port_load[c], port_in_use[c]);
        port_in_use[c] += int'(sent[c]) - int'(port_credit[c]);
        port_credit[c] = credited[c];
      end
    end
    if (!load_judged)
      return;
    state.cycle = cycle;
    for (int c = 0; c < CHANNELS; c++)
      state.below_low[c] = port_load[c] < load_low;
    if (state.below_low != '0)
      load_dip_cycles++;
    load_history.push_back(state);
  endfunction

  // Channels below the low threshold in the window before a cycle
  function automatic bit [CHANNELS-1:0] load_window(longint unsigned last);
    bit [CHANNELS-1:0] below_low;
    below_low = '0;
    for (int i = load_history.size() - 1; i >= 0; i--) begin
      if (load_history[i].cycle + START_WINDOW < last)
        break;
      if (load_history[i].cycle <= last)
        below_low |= load_history[i].below_low;
    end
    return below_low;
  endfunction

  function automatic void error(string text);
    errors++;
    $display("ERROR %0d cycle %0d: %s", errors, cycle, text);
  endfunction

  function automatic void note(string text);
    notes++;
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  function automatic place_t place(logic [1:0] chan, logic [33:0] line);
    return {chan, line};
  endfunction

  function automatic bit in_table(logic [33:0] line);
    logic [27:0] block;
    block = line[33:6];
    return block >= table_base && block < table_base + 28'h008_0000;
  endfunction

  // Line contents written for one host write
  function automatic line_t host_line(longint unsigned serial, logic [33:0] logical);
    line_t data;
    for (int beat = 0; beat < 4; beat++) begin
      logic [63:0] mix;
      mix = (64'(serial) * 64'h9E37_79B9_7F4A_7C15) ^ {30'b0, logical} ^ 64'(beat * 17);
      data[beat * 128 +: 128] = {32'(serial), 2'(beat), logical, mix[59:0]};
    end
    return data;
  endfunction

  function automatic line_t memory_read(logic [1:0] chan, logic [33:0] line);
    if (memory.exists(place(chan, line)))
      return memory[place(chan, line)];
    if (in_table(line))
      return '0;
    return host_line(0, line);
  endfunction

  function automatic void memory_write(logic [1:0] chan, logic [33:0] line, line_t data, bit [63:0] strobes);
    line_t old;
    old = memory_read(chan, line);
    for (int b = 0; b < 64; b++)
      if (strobes[b])
        old[b * 8 +: 8] = data[b * 8 +: 8];
    memory[place(chan, line)] = old;
  endfunction

  // Current location of a block
  function automatic void location(logic [27:0] block, output logic [1:0] chan, output logic [27:0] frame, output bit remapped);
    remapped = remapped_block.exists(block) ? remapped_block[block] : 1'b0;
    chan = remapped ? remap_chan[block] : home_channel(block);
    frame = remapped ? remap_frame[block] : block;
  endfunction

  function automatic void set_location(logic [27:0] block, logic [1:0] chan, logic [27:0] frame, bit remapped);
    place_change_t change;
    logic [1:0] old_chan;
    logic [27:0] old_frame;
    bit old_remapped;
    location(block, old_chan, old_frame, old_remapped);
    remapped_block[block] = remapped;
    remap_chan[block] = chan;
    remap_frame[block] = frame;
    if (!history.exists(block)) begin
      change.cycle = 0;
      change.chan = old_chan;
      change.frame = old_frame;
      history[block].push_back(change);
    end
    change.cycle = cycle;
    change.chan = chan;
    change.frame = frame;
    history[block].push_back(change);
  endfunction

  // Remapped block that occupies (chan, frame)
  function automatic bit remap_owner(logic [1:0] chan, logic [27:0] frame, output logic [27:0] block);
    foreach (remap_frame[b]) begin
      if (remapped_block[b] && remap_chan[b] == chan && remap_frame[b] == frame) begin
        block = b;
        return 1;
      end
    end
    return 0;
  endfunction

  // Block whose data lives at (chan, frame)
  function automatic bit owner(logic [1:0] chan, logic [27:0] frame, output logic [27:0] block);
    logic [1:0] c;
    logic [27:0] f;
    bit r;
    if (remap_owner(chan, frame, block))
      return 1;
    location(frame, c, f, r);
    if (!r && home_channel(frame) == chan) begin
      block = frame;
      return 1;
    end
    return 0;
  endfunction

  // Firmware table entry written straight into device memory
  function automatic void firmware_remap(logic [27:0] block, logic [1:0] chan, logic [27:0] frame);
    logic [33:0] line;
    line_t data;
    logic [1:0] old_chan;
    logic [27:0] old_frame;
    bit old_remapped;
    location(block, old_chan, old_frame, old_remapped);
    for (int l = 0; l < LINES; l++)
      memory[place(chan, {frame, 6'(l)})] = memory_read(old_chan, {old_frame, 6'(l)});
    line = table_line(table_base, block);
    data = memory_read(home_channel(line[33:6]), line);
    data[block[2:0] * 64 +: 64] = table_entry(frame, chan, 1'b1);
    memory[place(home_channel(line[33:6]), line)] = data;
    set_location(block, chan, frame, 1'b1);
  endfunction

  // Table entry written by firmware without moving the block's lines. Only for blocks that are
  // written before they are read, since an unwritten line reads differently at another place.
  function automatic void firmware_remap_entry(logic [27:0] block, logic [1:0] chan, logic [27:0] frame);
    logic [33:0] line;
    line_t data;
    line = table_line(table_base, block);
    data = memory_read(home_channel(line[33:6]), line);
    data[block[2:0] * 64 +: 64] = table_entry(frame, chan, 1'b1);
    memory[place(home_channel(line[33:6]), line)] = data;
    set_location(block, chan, frame, 1'b1);
  endfunction

  // Frames reserved for the free queues
  function automatic logic [27:0] next_free_frame(int chan);
    logic [27:0] frame;
    logic [27:0] block;
    forever begin
      frame = FRAME_POOL_BASE + 28'(pool_next[chan]);
      pool_next[chan]++;
      if (home_channel(frame) == 2'(chan) && !remap_owner(2'(chan), frame, block))
        return frame;
    end
  endfunction

  // Count a DDR port header
  function automatic void port_send(logic [1:0] chan, logic [79:0] hdr);
    sent_t entry;
    entry.cycle = cycle;
    entry.host = !hdr[39];
    sent_log[chan].push_back(entry);
    while (sent_log[chan][0].cycle + SENT_LOG_CYCLES < cycle)
      void'(sent_log[chan].pop_front());
    if (entry.host)
      host_sent[chan]++;
    else
      internal_sent[chan]++;
  endfunction

  // Find a copy read phase on a port
  function automatic bit read_phase_on(logic [1:0] chan);
    for (int b = 0; b < 2; b++)
      if (mig[b].active && !mig[b].done && mig[b].src_chan == chan && mig[b].reads != '0 && mig[b].reads != '1)
        return 1;
    return 0;
  endfunction

  // Find a migration in a bank
  function automatic bit bank_migrating(int bank);
    for (int b = 0; b < 2; b++)
      if (mig[b].active && !mig[b].done && home_channel(mig[b].block) == 2'(bank))
        return 1;
    return 0;
  endfunction

  // A fill, update or arm in a bank. A lone header that may not yet have reached its FIFO head is
  // no longer judged.
  function automatic void bank_disturb(int bank, bit always_drop);
    bank_disturbed[bank] = cycle;
    if (lone_rec[bank] != null && (always_drop || cycle <= lone_rec[bank].accept_cycle + HEAD_PIN_CYCLE)) begin
      lone_rec[bank].lone_hit = 0;
      lone_rec[bank] = null;
    end
  endfunction

  // Judge whether an entry has settled
  function automatic bit sure_hit(logic [27:0] block);
    if (!fetched.exists(block) || !fill_return_cycle.exists(block))
      return 0;
    if (table_read_cycle.exists(block) && table_read_cycle[block] >= fill_return_cycle[block])
      return 0;
    return fill_return_cycle[block] + QUIET_CYCLES < cycle;
  endfunction

  // Count the port turns of a lone hit
  function automatic void head_wait_check(host_rec rec, logic [1:0] chan);
    int total;
    int internal;
    longint unsigned first;
    first = rec.accept_cycle + HEAD_PIN_CYCLE;
    total = 0;
    internal = 0;
    for (int i = sent_log[chan].size() - 1; i >= 0 && sent_log[chan][i].cycle >= first; i--) begin
      total++;
      if (!sent_log[chan][i].host)
        internal++;
    end
    head_judged++;
    if (read_phase_on(chan))
      head_judged_copy++;
    if (total > head_wait_max)
      head_wait_max = total;
    if (total > HEAD_WAIT_LIMIT)
      error($sformatf("host header %h of bank %0d, taken at cycle %0d into an empty bank, left port %0d with %0d headers sent there from cycle %0d (%0d internal, %0d host), limit %0d",
                      rec.hdr, home_channel(hdr_block(rec.hdr)), rec.accept_cycle, chan, total, first, internal,
                      total - internal, HEAD_WAIT_LIMIT));
  endfunction

  // Check the host share of a read phase
  function automatic void read_phase_check(int b, logic [1:0] chan);
    longint unsigned host;
    longint unsigned internal;
    longint unsigned limit;
    host = host_sent[chan] - mig[b].phase_host_base;
    internal = internal_sent[chan] - mig[b].phase_internal_base - longint'(LINES - 1);
    limit = PHASE_HOST_LIMIT + (internal + INTERNAL_PER_HOST - 1) / INTERNAL_PER_HOST;
    phases_judged++;
    if (int'(host) > phase_host_max)
      phase_host_max = int'(host);
    $display("cycle %0d: copy read phase of block %h on port %0d: %0d host and %0d other internal headers between its first and last read, host limit %0d",
             cycle, mig[b].block, chan, host, internal, limit);
    if (host > limit)
      error($sformatf("port %0d sent %0d host headers during the copy read phase of block %h from cycle %0d, limit %0d with %0d other internal headers",
                      chan, host, mig[b].block, mig[b].first_read, limit, internal));
  endfunction

  // Host header accepted at the port
  function automatic void host_accept(logic [79:0] hdr, bit write);
    host_rec rec;
    logic [33:0] line;
    rec = new();
    rec.serial = serial_next++;
    rec.hdr = hdr;
    rec.write = write;
    rec.accept_cycle = cycle;
    line = hdr_line(hdr);
    if (outstanding.exists(hdr_tag(hdr)))
      error($sformatf("bench reused tag %h", hdr_tag(hdr)));
    if (write) begin
      if (allowed.exists(line))
        rec.prior = allowed[line];
      else
        rec.prior.push_back(0);
      allowed[line].delete();
      allowed[line].push_back(rec.serial);
      accepted_writes++;
    end else begin
      if (allowed.exists(line))
        rec.expected = allowed[line];
      else
        rec.expected.push_back(0);
      accepted_reads++;
    end
    outstanding[hdr_tag(hdr)] = rec;
    order.accept(hdr_block(hdr), rec.serial);
    touched[hdr_block(hdr)] = 1;
    lone_accept(rec);
  endfunction

  // Mark a lone hit in its bank
  function automatic void lone_accept(host_rec rec);
    int bank;
    bank = home_channel(hdr_block(rec.hdr));
    rec.lone_hit = bank_outstanding[bank] == 0 && !bank_migrating(bank) && sure_hit(hdr_block(rec.hdr)) &&
                   bank_disturbed[bank] + QUIET_CYCLES < cycle;
    if (lone_rec[bank] != null)
      lone_rec[bank].lone_hit = 0;
    lone_rec[bank] = rec.lone_hit ? rec : null;
    bank_outstanding[bank]++;
  endfunction

  // Allowed places of a block between two cycles
  function automatic bit place_allowed(logic [27:0] block, longint unsigned since, logic [1:0] chan, logic [27:0] frame);
    logic [1:0] c;
    logic [27:0] f;
    bit r;
    if (!history.exists(block)) begin
      location(block, c, f, r);
      if (c == chan && f == frame)
        return 1;
    end else begin
      foreach (history[block][i]) begin
        bit later_change;
        later_change = i + 1 < history[block].size() && history[block][i + 1].cycle <= since;
        if (!later_change && history[block][i].chan == chan && history[block][i].frame == frame)
          return 1;
      end
    end
    for (int b = 0; b < 2; b++)
      if (mig[b].active && mig[b].block == block && mig[b].dest_known && mig[b].dest_chan == chan && mig[b].dest_frame == frame)
        return 1;
    return 0;
  endfunction

  // Block under migration since a given cycle
  function automatic bit moved_since(logic [27:0] block, longint unsigned since);
    for (int b = 0; b < 2; b++)
      if (mig[b].active && !mig[b].done && mig[b].block == block)
        return 1;
    return last_move.exists(block) && last_move[block] >= since;
  endfunction

  // Host header seen on a DDR port
  function automatic host_rec host_depart(logic [1:0] chan, logic [79:0] hdr);
    host_rec rec;
    logic [27:0] block;
    longint unsigned latency;
    if (!outstanding.exists(hdr_tag(hdr))) begin
      error($sformatf("port %0d sent header %h that was never accepted or was sent twice", chan, hdr));
      return null;
    end
    rec = outstanding[hdr_tag(hdr)];
    outstanding.delete(hdr_tag(hdr));
    block = hdr_block(rec.hdr);
    bank_outstanding[home_channel(block)]--;
    if (lone_rec[home_channel(block)] == rec)
      lone_rec[home_channel(block)] = null;
    if (rec.lone_hit)
      head_wait_check(rec, chan);
    if (hdr[79:34] != rec.hdr[79:34])
      error($sformatf("header %h left as %h with other opcode, tag or attributes", rec.hdr, hdr));
    if (hdr[5:0] != rec.hdr[5:0])
      error($sformatf("header %h left with line %0d", rec.hdr, hdr[5:0]));
    if (!place_allowed(block, rec.accept_cycle, chan, hdr[33:6]))
      error($sformatf("block %h sent to channel %0d frame %h, not a location it held", block, chan, hdr[33:6]));
    if (!fetched.exists(block))
      error($sformatf("block %h sent before its table entry was fetched", block));
    latency = cycle - rec.accept_cycle;
    if (latency > max_latency)
      max_latency = latency;
    if (latency > longint'(latency_bound) * (moved_since(block, rec.accept_cycle) ? 3 : 1)) begin
      late_headers++;
      error($sformatf("header to block %h took %0d cycles", block, latency));
    end
    if (int'(latency) > latency_by_bank[home_channel(block)])
      latency_by_bank[home_channel(block)] = int'(latency);
    fill_wait_depart(rec, chan);
    for (int b = 0; b < 2; b++)
      if (mig[b].active && !mig[b].done && mig[b].src_chan == chan && mig[b].reads != '1 && mig[b].reads != '0)
        mig[b].host_on_source++;

    // Count writes that reach the source frame once the copy has begun. Those that passed their
    // lookup before the arm are granted before the acknowledge, and later ones wait in the hold
    // buffer, so only a copy that is then cancelled may have any.
    for (int b = 0; b < 2; b++)
      if (rec.write && mig[b].active && !mig[b].done && mig[b].block == block && mig[b].src_chan == chan &&
          mig[b].src_frame == hdr[33:6] && mig[b].reads != '0) begin
        if (mig[b].source_writes == 0)
          mig[b].source_write_line = hdr[5:0];
        mig[b].source_writes++;
      end
    departing.push_back(rec);
    departed_host++;
    return rec;
  endfunction

  // Cycles since the table line of a header's block returned, or -1 if none returned after its
  // acceptance
  function automatic longint fill_wait(host_rec rec);
    logic [27:0] block;
    block = hdr_block(rec.hdr);
    if (!fill_return_cycle.exists(block) || fill_return_cycle[block] < rec.accept_cycle)
      return -1;
    return longint'(cycle - fill_return_cycle[block]);
  endfunction

  function automatic void fill_wait_error(host_rec rec, longint wait_cycles, string where);
    fill_waits_over++;
    fill_wait_flagged[rec.serial] = 1;
    error($sformatf("header %h to block %h of bank %0d %s %0d cycles after the last beat of its table line, limit %0d",
                    rec.hdr, hdr_block(rec.hdr), home_channel(hdr_block(rec.hdr)), where, wait_cycles, fill_wait_limit));
  endfunction

  // Judge the wait of a departing header
  function automatic void fill_wait_depart(host_rec rec, logic [1:0] chan);
    longint wait_cycles;
    wait_cycles = fill_wait(rec);
    if (fill_wait_limit == 0 || wait_cycles < 0)
      return;
    if (longint'(fill_wait_max) < wait_cycles)
      fill_wait_max = longint'(wait_cycles);
    if (wait_cycles > fill_wait_limit && !fill_wait_flagged.exists(rec.serial))
      fill_wait_error(rec, wait_cycles, $sformatf("left port %0d", chan));
    fill_wait_flagged.delete(rec.serial);
  endfunction

  // Judge the headers still waiting, so that a header starved to the end of a run fails too
  function automatic void fill_wait_scan();
    longint wait_cycles;
    if (fill_wait_limit == 0)
      return;
    foreach (outstanding[t]) begin
      wait_cycles = fill_wait(outstanding[t]);
      if (wait_cycles > fill_wait_limit && !fill_wait_flagged.exists(outstanding[t].serial))
        fill_wait_error(outstanding[t], wait_cycles, "still waiting");
    end
  endfunction

  // Order check over one cycle of departures
  function automatic void settle_departures();
    departing.sort() with (item.serial);
    foreach (departing[i])
      if (!order.depart(hdr_block(departing[i].hdr), departing[i].serial))
        error($sformatf("header %h (serial %0d) left ahead of an older header to its block", departing[i].hdr, departing[i].serial));
    departing.delete();
  endfunction

  // Host read executed by a channel
  function automatic void host_read_done(host_rec rec, logic [1:0] chan, logic [33:0] line);
    line_t data;
    bit found;
    data = memory_read(chan, line);
    found = 0;
    foreach (rec.expected[i])
      if (data == host_line(rec.expected[i], hdr_line(rec.hdr)))
        found = 1;
    checked_reads++;
    if (!found)
      error($sformatf("read of line %h (serial %0d) at channel %0d line %h found write %0d of line %h, expected write %0d",
                      hdr_line(rec.hdr), rec.serial, chan, line, data[511:480], data[477:444], rec.expected[0]));
  endfunction

  // Host write executed by a channel
  function automatic void host_write_done(host_rec rec, logic [1:0] chan, logic [33:0] line);
    memory_write(chan, line, host_line(rec.serial, hdr_line(rec.hdr)), '1);
  endfunction

  // Table line address back to its block
  function automatic bit table_block(logic [33:0] line, logic [2:0] index, output logic [27:0] block);
    logic [33:0] offset;
    offset = line - {table_base, 6'b0};
    block = {offset[24:0], index};
    return line >= {table_base, 6'b0} && offset < 34'h200_0000;
  endfunction

  // Internal header seen on a DDR port
  function automatic void internal_depart(logic [1:0] chan, logic [79:0] hdr);
    logic [15:0] tag;
    logic [27:0] block;
    bit write;
    tag = hdr_tag(hdr);
    write = hdr_opcode(hdr) == OP_INT_WRITE;
    if (hdr_opcode(hdr) != OP_INT_READ && hdr_opcode(hdr) != OP_INT_WRITE)
      error($sformatf("port %0d sent internal opcode %b", chan, hdr_opcode(hdr)));
    if (!internal_tag_legal(tag))
      error($sformatf("internal tag %h has bits outside its fields", tag));
    if (hdr_attr(hdr) != 0)
      note($sformatf("internal header %h carries attributes", hdr));
    if (tag[15])
      copy_depart(chan, hdr, write);
    else begin
      if (!table_block(hdr_line(hdr), tag[7:5], block)) begin
        error($sformatf("table request %h outside the table at base %h", hdr, table_base));
        return;
      end
      if (table_channel(table_base, block) != chan)
        error($sformatf("table request for block %h on channel %0d", block, chan));
      if (tag[4:3] != home_channel(block))
        error($sformatf("table request for block %h names bank %0d", block, tag[4:3]));
      if (tag[14] != write)
        error($sformatf("table request %h has write bit %b", hdr, tag[14]));
      if (write)
        table_write_depart(block);
      else begin
        if (!touched.exists(block))
          error($sformatf("table read for block %h that the host never used", block));
        table_reads[block] = table_reads.exists(block) ? table_reads[block] + 1 : 1;
        table_read_cycle[block] = cycle;
        if (lone_rec[home_channel(block)] != null && hdr_block(lone_rec[home_channel(block)].hdr) == block)
          bank_disturb(home_channel(block), 1'b1);
      end
    end
  endfunction

  // Copy headers
  function automatic void copy_depart(logic [1:0] chan, logic [79:0] hdr, bit write);
    logic [15:0] tag;
    int b;
    int l;
    logic [27:0] block;
    bit was_restarted;
    tag = hdr_tag(hdr);
    b = tag[6];
    l = tag[5:0];
    if (hdr[5:0] != tag[5:0])
      error($sformatf("copy header %h names line %0d in its tag", hdr, l));
    if (!write) begin
      if (mig[b].active && (mig[b].reads[l] || mig[b].src_chan != chan || mig[b].src_frame != hdr[33:6]))
        end_migration(b);
      if (!mig[b].active) begin
        was_restarted = restarted[b];
        restarted[b] = 0;
        if (!owner(chan, hdr[33:6], block)) begin
          error($sformatf("copy read from channel %0d frame %h that no block occupies", chan, hdr[33:6]));
          return;
        end
        mig[b] = '{default: 0};
        mig[b].active = 1;
        mig[b].block = block;
        mig[b].src_chan = chan;
        mig[b].src_frame = hdr[33:6];
        mig[b].src_remapped = remapped_block.exists(block) && remapped_block[block];
        mig[b].first_read = cycle;
        mig[b].phase_host_base = host_sent[chan];
        mig[b].phase_internal_base = internal_sent[chan];
        bank_disturb(home_channel(block), 1'b1);
        started_blocks.push_back(block);
        $display("cycle %0d: migration on buffer %0d of block %h from channel %0d frame %h", cycle, b, block, chan, hdr[33:6]);
        if (load_judged) begin
          start_targets[b] = load_window(cycle);
          start_targets[b][chan] = 1'b0;
          $display("cycle %0d: channels below the low threshold in the %0d cycles before: %b", cycle, START_WINDOW, start_targets[b]);
          if (start_targets[b] == '0)
            error($sformatf("migration of block %h started with no other channel below the low threshold of %0d", block, load_low));
        end
        // A cancel shows nothing at the ports, so a copy taken up again on the other buffer closes
        // the earlier one. Any later activity of the closed copy means that both buffers copy it.
        if (was_restarted && mig[1 - b].active && !mig[1 - b].done && mig[1 - b].block == block)
          error($sformatf("block %h is being copied on both staging buffers", block));
        else if (mig[1 - b].active && !mig[1 - b].done && mig[1 - b].block == block) begin
          $display("cycle %0d: copy of block %h on buffer %0d taken up again on buffer %0d", cycle, block, 1 - b, b);
          end_migration(1 - b);
          restarted[1 - b] = 1;
        end
        if (mig[1 - b].active && !mig[1 - b].done && home_channel(mig[1 - b].block) == home_channel(block)) begin
          overlap_same_bank++;
          $display("cycle %0d: blocks %h and %h of bank %0d migrate at the same time", cycle, mig[1 - b].block, block, home_channel(block));
        end
      end
      mig[b].reads[l] = 1;
      mig[b].last_read = cycle;
      if (mig[b].reads == '1)
        read_phase_check(b, chan);
      return;
    end
    if (!mig[b].active || mig[b].done) begin
      error($sformatf("copy write %h on buffer %0d with no copy in progress", hdr, b));
      return;
    end
    if (mig[b].reads != '1)
      error($sformatf("copy write on buffer %0d before all 64 lines were read", b));
    if (!mig[b].dest_known) begin
      mig[b].dest_known = 1;
      mig[b].dest_chan = chan;
      mig[b].dest_frame = hdr[33:6];
      mig[b].first_write = cycle;
      if (chan == mig[b].src_chan)
        error($sformatf("block %h copied onto its own channel %0d", mig[b].block, chan));
      if (load_judged && !start_targets[b][chan])
        error($sformatf("block %h copied to channel %0d, which was not below the low threshold of %0d before the copy started",
                        mig[b].block, chan, load_low));
      if (!free_pool[chan].exists(hdr[33:6]))
        error($sformatf("copy target frame %h on channel %0d is not a free frame", hdr[33:6], chan));
      else
        free_pool[chan].delete(hdr[33:6]);
      if (home_channel(hdr[33:6]) != chan)
        error($sformatf("copy target frame %h is not homed on channel %0d", hdr[33:6], chan));
    end else if (chan != mig[b].dest_chan || hdr[33:6] != mig[b].dest_frame)
      error($sformatf("copy write %h strays from frame %h on channel %0d", hdr, mig[b].dest_frame, mig[b].dest_chan));
    if (mig[b].writes[l])
      error($sformatf("line %0d copied twice on buffer %0d", l, b));
    mig[b].writes[l] = 1;
    mig[b].last_write = cycle;
  endfunction

  function automatic void table_write_depart(logic [27:0] block);
    for (int b = 0; b < 2; b++) begin
      if (mig[b].active && !mig[b].done && mig[b].block == block) begin
        if (mig[b].writes != '1 || mig[b].write_beats < 256)
          error($sformatf("table write for block %h before its copy finished", block));
        bank_disturb(home_channel(block), 1'b0);
        mig[b].table_sent = 1;
        mig[b].table_cycle = cycle;
        return;
      end
    end
    error($sformatf("table write for block %h with no migration of it", block));
  endfunction

  // Table write data complete
  function automatic void table_write_data(logic [27:0] block, logic [63:0] entry);
    for (int b = 0; b < 2; b++) begin
      if (mig[b].active && !mig[b].done && mig[b].block == block) begin
        if (entry != table_entry(mig[b].dest_frame, mig[b].dest_chan, 1'b1))
          error($sformatf("table entry %h for block %h, copy went to channel %0d frame %h", entry, block, mig[b].dest_chan, mig[b].dest_frame));
        if (mig[b].source_writes != 0)
          error($sformatf("migration of block %h completed, but %0d host writes reached its old frame %h on channel %0d after its first copy read, the first to line %0d",
                          block, mig[b].source_writes, mig[b].src_frame, mig[b].src_chan, mig[b].source_write_line));
        set_location(block, entry[29:28], entry[27:0], 1'b1);
        last_move[block] = cycle;
        mig[b].done = 1;
        migrations_done++;
        completed_blocks.push_back(block);
        if (mig[b].src_remapped)
          free_pool[mig[b].src_chan][mig[b].src_frame] = 1;
        if (mig[b].last_return - mig[b].first_read > copy_read_cycles_max)
          copy_read_cycles_max = mig[b].last_return - mig[b].first_read;
        if (mig[b].last_write_beat - mig[b].first_write > copy_write_cycles_max)
          copy_write_cycles_max = mig[b].last_write_beat - mig[b].first_write;
        if (mig[b].host_on_source > host_on_source_max)
          host_on_source_max = mig[b].host_on_source;
        $display("cycle %0d: migration of block %h to channel %0d frame %h done, read phase %0d cycles, write phase %0d cycles",
                 cycle, block, entry[29:28], entry[27:0], mig[b].last_return - mig[b].first_read, mig[b].last_write_beat - mig[b].first_write);
        return;
      end
    end
    error($sformatf("table write data for block %h with no migration of it", block));
  endfunction

  // Copy ended without a table write
  function automatic void end_migration(int b);
    if (mig[b].active && !mig[b].done) begin
      if (mig[b].table_sent)
        error($sformatf("migration of block %h sent its table write but not its entry", mig[b].block));
      migrations_cancelled++;
      cancelled_blocks.push_back(mig[b].block);
      last_move[mig[b].block] = cycle;
      if (mig[b].dest_known)
        free_pool[mig[b].dest_chan][mig[b].dest_frame] = 1;
      $display("cycle %0d: migration of block %h on buffer %0d ended without update", cycle, mig[b].block, b);
    end
    mig[b].active = 0;
  endfunction

  // Copy data returned on the return port
  function automatic void copy_return(logic [15:0] tag);
    if (restarted[tag[6]])
      error($sformatf("copy data returned on buffer %0d after its block was taken up on the other buffer", tag[6]));
    if (mig[tag[6]].active) begin
      mig[tag[6]].return_beats++;
      mig[tag[6]].last_return = cycle;
    end
  endfunction

  // Copy write beat accepted
  function automatic void copy_write_beat(logic [15:0] tag);
    if (restarted[tag[6]])
      error($sformatf("copy write beat on buffer %0d after its block was taken up on the other buffer", tag[6]));
    if (mig[tag[6]].active) begin
      mig[tag[6]].write_beats++;
      mig[tag[6]].last_write_beat = cycle;
    end
  endfunction

  // Return line for a table read delivered
  function automatic void table_return(logic [15:0] tag, logic [33:0] line);
    logic [27:0] block;
    if (table_block(line, tag[7:5], block)) begin
      fetched[block] = 1;
      fill_return_cycle[block] = cycle;
      bank_disturb(home_channel(block), 1'b0);
    end
  endfunction

  // Core reset: what was accepted and not sent is lost
  function automatic void core_reset();
    foreach (outstanding[t]) begin
      host_rec rec;
      rec = outstanding[t];
      if (rec.write) begin
        allowed[hdr_line(rec.hdr)].push_back(rec.serial);
        foreach (rec.prior[i])
          allowed[hdr_line(rec.hdr)].push_back(rec.prior[i]);
      end
    end
    foreach (outstanding[t])
      order.forget(hdr_block(outstanding[t].hdr), outstanding[t].serial);
    outstanding.delete();
    fetched.delete();
    for (int k = 0; k < CHANNELS; k++) begin
      bank_outstanding[k] = 0;
      lone_rec[k] = null;
    end
    for (int b = 0; b < 2; b++) begin
      if (mig[b].active && !mig[b].done)
        $display("cycle %0d: migration of block %h abandoned by the core reset", cycle, mig[b].block);
      mig[b] = '{default: 0};
      restarted[b] = 0;
    end
    for (int c = 0; c < CHANNELS; c++)
      free_pool[c].delete();
    returns.delete();
  endfunction

  function automatic int outstanding_count();
    return outstanding.size();
  endfunction

  function automatic bit migration_busy();
    return (mig[0].active && !mig[0].done) || (mig[1].active && !mig[1].done);
  endfunction
endpackage

`endif
