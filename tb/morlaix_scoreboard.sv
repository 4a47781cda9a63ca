// Morlaix scoreboard

`timescale 1ns/1ps

module morlaix_scoreboard
  import morlaix_ref_pkg::*;
(
  input logic         clk_mp,
  input logic         rst_mp_n,
  input longint       cycle,
  input logic [7:0]   l2_ready,
  input logic [7:0]   l2_valid,
  input logic [7:0]   ch_valid,
  input logic [511:0] ch_desc
);

  typedef struct {
    logic [63:0] desc;
    longint      accepted;
    logic [2:0]  channel;
    logic [2:0]  channel_new;
    bit          in_change;
    bit          before_change;
    bit          has_predecessor;
    int          predecessor;
    int          bound_epoch;
  } entry_t;

  entry_t pending[int];
  int     last_of_key[logic [38:0]];

  // Checking state, set by the testbench
  masks_t masks = '0;
  int     age_ceiling_cycles = 256;
  bit     bound_enable = 1'b1;
  int     bound_epoch = 0;
  int     segment_limit = 0;
  bit     expect_closed = 1'b0;
  bit     expect_dark = 1'b0;
  longint closed_until = 0;

  // Mask change bookkeeping
  bit     change_open = 1'b0;
  masks_t change_masks = '0;
  longint old_last_accept = -1;
  longint old_last_deliver = -1;
  longint new_first_accept = 64'h7fffffffffffffff;

  // Counters
  int     errors = 0;
  longint accepted_total = 0;
  longint delivered_total = 0;
  longint discarded_total = 0;
  longint accepted_port[8] = '{default: 0};
  longint delivered_channel[8] = '{default: 0};
  int     max_latency = 0;
  int     max_latency_port[8] = '{default: 0};
  int     max_segment = 0;

  // One request whose wait a test follows
  logic [39:0] watch_line = '1;
  int          watch_latency = -1;

  // Departures of every request while a test follows them
  bit          probe_on = 1'b0;
  longint      probe_cycle[logic [39:0]];
  int          probe_latency[logic [39:0]];
  logic [2:0]  probe_channel[logic [39:0]];

  // Throughput window
  bit     window_on = 1'b0;
  longint window_cycles = 0;
  longint window_beats = 0;
  longint window_accepts = 0;

  logic [7:0]  previous_valid = 8'h0;
  logic [2:0]  previous_port[8] = '{default: 3'd0};
  logic [35:0] previous_key[8] = '{default: 36'd0};
  int          segment_length[8] = '{default: 0};
  int          reset_cycles = 0;
  bit          was_in_reset = 1'b0;
  bit          started = 1'b0;

  // A pin that falls exactly at an edge is judged from the next edge on
  realtime     reset_fell = 0.0;

  // A reset pulse may contain no clock edge at all, so note the fall of
  // the pin itself. ch_desc keeps its value until the first edge after it.
  bit          reset_pulse = 1'b0;
  bit          desc_hold = 1'b0;

  always @(negedge rst_mp_n) begin
    reset_pulse = 1'b1;
    desc_hold = 1'b1;
  end

  always @(posedge clk_mp) desc_hold = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("error: cycle %0d: %s", cycle, message);
  endtask

  function automatic int outstanding();
    return pending.num();
  endfunction

  function automatic int outstanding_port(int port);
    int count = 0;
    foreach (pending[id])
      if (pending[id].desc[58:56] == port[2:0]) count++;
    return count;
  endfunction

  // Record a transfer on an L2 port
  task automatic accept(int port, logic [63:0] desc);
    entry_t entry;
    int id;
    logic [38:0] port_key;

    id = {desc[58:56], desc[55:40]};
    if (desc[58:56] != port[2:0]) fail($sformatf("port %0d: descriptor tagged for port %0d", port, desc[58:56]));
    if (pending.exists(id)) fail($sformatf("port %0d: tag %0d reused while in flight", port, desc[55:40]));
    entry.desc = desc;
    entry.accepted = cycle;
    entry.channel = channel_of(key_of(desc), masks);
    entry.channel_new = channel_of(key_of(desc), change_masks);
    entry.in_change = change_open;
    entry.before_change = 1'b0;
    entry.bound_epoch = bound_enable ? bound_epoch : -1;
    port_key = {port[2:0], key_of(desc)};
    entry.has_predecessor = 1'b0;
    entry.predecessor = 0;
    if (last_of_key.exists(port_key) && pending.exists(last_of_key[port_key])) begin
      entry.has_predecessor = 1'b1;
      entry.predecessor = last_of_key[port_key];
    end
    last_of_key[port_key] = id;
    pending[id] = entry;
    accepted_total++;
    accepted_port[port]++;
    if (window_on) window_accepts++;
  endtask

  task automatic report_latency();
    $display("test: latency bound %0d cycles (age limit %0d + %0d)", age_ceiling_cycles + AGE_SLACK_ANY,
             age_ceiling_cycles, AGE_SLACK_ANY);
  endtask

  // Suspend the latency bound, for throttled channels
  task automatic suspend_bound();
    bound_enable = 1'b0;
    bound_epoch++;
  endtask

  task automatic resume_bound();
    bound_enable = 1'b1;
    bound_epoch++;
  endtask

  // Open a mask change: every request inside now belongs to the old masks
  task automatic begin_mask_change(masks_t next);
    if (change_open) fail("mask change opened while another is open");
    change_open = 1'b1;
    change_masks = next;
    old_last_accept = -1;
    old_last_deliver = -1;
    new_first_accept = 64'h7fffffffffffffff;
    foreach (pending[id]) begin
      pending[id].before_change = 1'b1;
      if (pending[id].accepted > old_last_accept) old_last_accept = pending[id].accepted;
    end
  endtask

  // Close a mask change once STATUS shows the new masks active
  task automatic end_mask_change();
    if (!change_open) return;
    foreach (pending[id]) begin
      if (pending[id].before_change) begin
        fail($sformatf("tag %0d from before the mask change still inside when the new masks became active",
                       pending[id].desc[58:40]));
        pending[id].before_change = 1'b0;
      end else if (pending[id].in_change) begin
        if (pending[id].accepted < new_first_accept) new_first_accept = pending[id].accepted;
        pending[id].in_change = 1'b0;
        pending[id].channel = pending[id].channel_new;
      end
    end
    if (new_first_accept != 64'h7fffffffffffffff) begin
      if (new_first_accept <= old_last_accept)
        fail($sformatf("mask change: new masks used from cycle %0d, old masks until cycle %0d",
                       new_first_accept, old_last_accept));
      if (new_first_accept <= old_last_deliver)
        fail($sformatf("mask change: new masks used from cycle %0d before the block was empty (cycle %0d)",
                       new_first_accept, old_last_deliver));
    end
    if (new_first_accept != 64'h7fffffffffffffff || old_last_deliver >= 0)
      $display("test: mask change closed, old masks last used in cycle %0d, new masks first in cycle %0d",
               old_last_deliver, new_first_accept == 64'h7fffffffffffffff ? -1 : new_first_accept);
    masks = change_masks;
    change_open = 1'b0;
  endtask

  // Check one request on a channel
  task automatic deliver(int channel, logic [63:0] desc);
    entry_t entry;
    int id;
    int latency;
    logic [2:0] ch;

    ch = channel[2:0];
    id = {desc[58:56], desc[55:40]};
    if (!pending.exists(id)) begin
      fail($sformatf("channel %0d: descriptor %016h was never accepted or is a duplicate", channel, desc));
      return;
    end
    entry = pending[id];
    if (entry.desc != desc)
      fail($sformatf("channel %0d: descriptor changed, %016h accepted, %016h sent", channel, entry.desc, desc));
    if (entry.has_predecessor && pending.exists(entry.predecessor))
      fail($sformatf("channel %0d: tag %0d overtook tag %0d of the same port and key",
                     channel, desc[55:40], entry.predecessor[15:0]));

    if (entry.in_change) begin
      if (ch == entry.channel && ch != entry.channel_new) begin
        if (entry.accepted > old_last_accept) old_last_accept = entry.accepted;
        if (cycle > old_last_deliver) old_last_deliver = cycle;
      end else if (ch == entry.channel_new && ch != entry.channel) begin
        if (entry.accepted < new_first_accept) new_first_accept = entry.accepted;
      end else if (ch != entry.channel) begin
        fail($sformatf("channel %0d: key %09h belongs to channel %0d or %0d", channel, key_of(desc),
                       entry.channel, entry.channel_new));
      end
    end else begin
      if (ch != entry.channel)
        fail($sformatf("channel %0d: key %09h belongs to channel %0d", channel, key_of(desc), entry.channel));
      if (entry.before_change && cycle > old_last_deliver) old_last_deliver = cycle;
    end

    latency = int'(cycle - entry.accepted);
    if (latency > max_latency) max_latency = latency;
    if (latency > max_latency_port[desc[58:56]]) max_latency_port[desc[58:56]] = latency;
    if (bound_enable && entry.bound_epoch == bound_epoch) begin
      if (latency > age_ceiling_cycles + AGE_SLACK_ANY)
        fail($sformatf("channel %0d: tag %0d waited %0d cycles, bound %0d", channel, desc[58:40],
                       latency, age_ceiling_cycles + AGE_SLACK_ANY));
    end

    if (desc[39:0] == watch_line) watch_latency = latency;
    if (probe_on) begin
      probe_cycle[desc[39:0]] = cycle;
      probe_latency[desc[39:0]] = latency;
      probe_channel[desc[39:0]] = ch;
    end
    pending.delete(id);
    delivered_total++;
    delivered_channel[channel]++;
  endtask

  // Sample the channel ports once a cycle, away from the clock edge
  always @(negedge clk_mp) begin
    logic [7:0] port_busy;
    logic [63:0] desc;
    logic [2:0] port;

    if (!rst_mp_n || reset_pulse) begin
      reset_pulse = 1'b0;
      reset_cycles++;

      // Outputs fall with the pin, except in the power-on reset, where the
      // synchronizer may start from any state until its first edge
      if ((started && $realtime > reset_fell) || reset_cycles >= 3) begin
        if (l2_ready != 8'h0) fail($sformatf("l2_ready %02h during clk_mp reset", l2_ready));
        if (ch_valid != 8'h0) fail($sformatf("ch_valid %02h during clk_mp reset", ch_valid));
      end
      if (pending.num() != 0) begin
        discarded_total += pending.num();
        pending.delete();
      end
      last_of_key.delete();
      if (change_open) begin
        masks = change_masks;
        change_open = 1'b0;
      end
      was_in_reset = 1'b1;
      previous_valid = 8'h0;
    end else begin
      if (was_in_reset) begin
        closed_until = cycle + 18;
        was_in_reset = 1'b0;
        started = 1'b1;
      end
      reset_cycles = 0;

      // Closed ports
      if ((expect_closed || expect_dark || cycle < closed_until) && l2_ready != 8'h0)
        fail($sformatf("l2_ready %02h while the ports must be closed", l2_ready));
      if (expect_dark && ch_valid != 8'h0)
        fail($sformatf("ch_valid %02h while the slices are off", ch_valid));

      // Deliveries
      port_busy = 8'h0;
      for (int c = 0; c < 8; c++) begin
        if (ch_valid[c]) begin
          desc = ch_desc[64*c +: 64];
          port = desc[58:56];
          if (port_busy[port]) fail($sformatf("port %0d sends on two channels in one cycle", port));
          port_busy[port] = 1'b1;
          deliver(c, desc);

          // Same port and key on consecutive cycles form one run
          if (previous_valid[c] && previous_port[c] == port && previous_key[c] == key_of(desc))
            segment_length[c]++;
          else
            segment_length[c] = 1;
          if (segment_length[c] > max_segment) max_segment = segment_length[c];
          if (segment_limit != 0 && segment_length[c] > segment_limit)
            fail($sformatf("channel %0d: run of %0d requests of key %09h exceeds %0d", c, segment_length[c],
                           key_of(desc), segment_limit));
          previous_port[c] = port;
          previous_key[c] = key_of(desc);
        end
      end
      previous_valid = ch_valid;

      if (window_on) begin
        window_cycles++;
        window_beats += $countones(ch_valid);
      end
    end
  end

  // Check ch_desc on every channel without ch_valid
  always @(negedge clk_mp) begin
    if (started && !desc_hold) begin
      for (int c = 0; c < 8; c++)
        if (ch_valid[c] !== 1'b1 && ch_desc[64*c +: 64] !== 64'h0)
          fail($sformatf("channel %0d: ch_desc %016h without ch_valid", c, ch_desc[64*c +: 64]));
    end
  end

  // A transfer needs the rising edge, so with the reset pin low at an edge
  // neither ready nor valid may be high there
  always @(posedge clk_mp) begin
    if (started && !rst_mp_n && $realtime > reset_fell) begin
      if ((l2_ready & l2_valid) != 8'h0)
        fail($sformatf("l2 transfer on ports %02h at an edge with rst_mp_n low", l2_ready & l2_valid));
      if (l2_ready != 8'h0) fail($sformatf("l2_ready %02h at an edge with rst_mp_n low", l2_ready));
      if (ch_valid != 8'h0) fail($sformatf("ch_valid %02h at an edge with rst_mp_n low", ch_valid));
    end
  end

  // Descriptors per channel-cycle over the window, in percent
  function automatic real window_throughput_pct();
    if (window_cycles == 0) return 0.0;
    return 100.0 * real'(window_beats) / (8.0 * real'(window_cycles));
  endfunction

  // Accepted requests per port-cycle over the window, in percent
  function automatic real window_accept_pct(int ports);
    if (window_cycles == 0) return 0.0;
    return 100.0 * real'(window_accepts) / (real'(ports) * real'(window_cycles));
  endfunction

  task automatic start_window();
    window_on = 1'b1;
    window_cycles = 0;
    window_beats = 0;
    window_accepts = 0;
  endtask

  task automatic stop_window();
    window_on = 1'b0;
  endtask

  task automatic report_pending();
    int shown = 0;
    foreach (pending[id]) begin
      if (shown < 8) $display("  still in flight: %016h accepted in cycle %0d", pending[id].desc, pending[id].accepted);
      shown++;
    end
  endtask

endmodule
