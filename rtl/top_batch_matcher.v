// Batch matcher
module top_batch_matcher (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  offer_valid,
  input  wire [55:0] offer_id,
  // Bit 4 of a length is implied by its low bits, which are 0 only for 16
  // verilator lint_off UNUSEDSIGNAL
  input  wire [39:0] offer_len,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [23:0] offer_channel,
  input  wire [7:0]  credit_return,
  input  wire        credit_load,
  input  wire [6:0]  credit_value,
  output reg  [7:0]  grant,
  output reg  [55:0] grant_id,
  output reg  [7:0]  refuse,
  output reg  [63:0] window_slice,
  output reg  [31:0] window_last,
  output wire        idle
);

  // Index i = 8 * slice + channel throughout.

  reg  [63:0]  slot_valid;
  reg  [447:0] slot_id;
  reg  [255:0] slot_last;
  reg  [7:0]   credit_return_q;
  reg  [55:0]  credit;
  reg  [7:0]   channel_free;
  reg  [31:0]  channel_count;
  reg  [7:0]   slice_free;
  reg  [31:0]  slice_count;
  reg  [63:0]  channel_winner;
  reg  [63:0]  slice_winner;
  reg  [63:0]  record_valid;
  reg  [447:0] record_id;
  reg  [3:0]   wait_timer;
  reg  [191:0] slot_wait;
  reg  [63:0]  reserved;
  reg  [63:0]  reserve_channel_winner;
  reg  [63:0]  reserve_slice_winner;

  wire [31:0]  offer_last;
  wire [63:0]  offer_route;
  wire [63:0]  offer_allowed;
  wire [63:0]  offer_hit;
  wire [63:0]  candidate;
  wire [447:0] candidate_id;
  wire [255:0] candidate_last;
  wire [63:0]  candidate_single;
  wire [55:0]  credit_plus;
  wire [447:0] credit_after;
  wire [63:0]  credit_ok;
  wire [63:0]  eligible;
  wire [63:0]  pick;
  wire [63:0]  request;
  wire [63:0]  accept;
  wire [7:0]   channel_granted;
  wire [7:0]   slice_granted;
  wire [7:0]   refuse_next;
  wire         wait_tick;
  wire [63:0]  waited;
  wire [7:0]   slice_reserved;
  wire [7:0]   channel_reserved;
  wire [31:0]  reserved_count;
  wire [63:0]  allowed;
  wire [63:0]  reserve_pick;
  wire [63:0]  reserve_accept;
  wire [7:0]   reserve_channel_taken;

  // Round-robin choice: first set bit above the last winner, else the first
  function [7:0] round_robin;
    input [7:0] eligible_bits;
    input [7:0] last_winner;
    reg   [7:0] above;
    reg   [7:0] high;
    integer k;
    begin
      above[0] = 1'b0;
      for (k = 1; k < 8; k = k + 1) begin
        above[k] = above[k-1] | last_winner[k-1];
      end
      high = eligible_bits & above;
      if (high != 8'd0) begin
        round_robin = high & (~high + 8'd1);
      end else begin
        round_robin = eligible_bits & (~eligible_bits + 8'd1);
      end
    end
  endfunction

  // Offer length less one
  genvar s;
  genvar c;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_offer
      assign offer_last[4*s+3:4*s] = offer_len[5*s+3:5*s] - 4'd1;
    end
  endgenerate

  // Returned credits
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_credit_plus
      assign credit_plus[7*c+6:7*c] = credit[7*c+6:7*c] + {6'd0, credit_return_q[c]};
    end
  endgenerate

  // Candidates and their credit check
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slice
      for (c = 0; c < 8; c = c + 1) begin : g_channel
        localparam integer I = 8 * s + c;
        wire [7:0] difference;

        // An emptied slot with a refusal record takes only the recorded group
        assign offer_route[I] = offer_valid[s] & (offer_channel[3*s+2:3*s] == c);
        assign offer_allowed[I] = ~record_valid[I] | (record_id[7*I+6:7*I] == offer_id[7*s+6:7*s]);
        assign offer_hit[I] = offer_route[I] & offer_allowed[I];
        assign candidate[I] = slot_valid[I] | offer_hit[I];
        assign candidate_id[7*I+6:7*I] = slot_valid[I] ? slot_id[7*I+6:7*I] : offer_id[7*s+6:7*s];
        assign candidate_last[4*I+3:4*I] = slot_valid[I] ? slot_last[4*I+3:4*I] : offer_last[4*s+3:4*s];
        assign candidate_single[I] = (candidate_last[4*I+3:4*I] == 4'd0);

        // Subtract length as last plus one; bit 7 is the borrow
        assign difference = {1'b0, credit_plus[7*c+6:7*c]} + {4'b1111, ~candidate_last[4*I+3:4*I]};
        assign credit_after[7*I+6:7*I] = difference[6:0];
        assign credit_ok[I] = ~difference[7];

        assign eligible[I] = candidate[I] & slice_free[s] & channel_free[c] & allowed[I];
      end
    end
  endgenerate

  // Channel choice among its eligible slices
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_pick
      wire [7:0] column;
      wire [7:0] chosen;
      for (s = 0; s < 8; s = s + 1) begin : g_gather
        assign column[s] = eligible[8*s+c];
        assign pick[8*s+c] = chosen[s];
      end
      assign chosen = round_robin(column, channel_winner[8*c+7:8*c]);
    end
  endgenerate

  // A choice without credit is held, so the channel keeps its pointer
  assign request = pick & credit_ok;

  // Slice choice among the channels that chose it
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_accept
      assign accept[8*s+7:8*s] = round_robin(request[8*s+7:8*s], slice_winner[8*s+7:8*s]);
      assign slice_granted[s] = |request[8*s+7:8*s];
      assign refuse_next[s] = |(offer_route[8*s+7:8*s] & (slot_valid[8*s+7:8*s] | ~offer_allowed[8*s+7:8*s]));
    end
  endgenerate

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_granted
      wire [7:0] column;
      for (s = 0; s < 8; s = s + 1) begin : g_gather
        assign column[s] = accept[8*s+c];
      end
      assign channel_granted[c] = |column;
    end
  endgenerate

  // Register the credit pulses at the port
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 8'd0;
    end else begin
      credit_return_q <= credit_return;
    end
  end

  // Update the slots
  integer i;
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 64'd0;
      slot_id <= 448'd0;
      slot_last <= 256'd0;
    end else begin
      slot_valid <= candidate & ~accept;
      for (i = 0; i < 64; i = i + 1) begin
        if (offer_hit[i] & ~slot_valid[i]) begin
          slot_id[7*i +: 7] <= offer_id[7*(i/8) +: 7];
          slot_last[4*i +: 4] <= offer_last[4*(i/8) +: 4];
        end
      end
    end
  end

  // Record the first group refused by a full slot
  always @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 64'd0;
      record_id <= 448'd0;
    end else begin
      for (i = 0; i < 64; i = i + 1) begin
        if (offer_hit[i] & ~slot_valid[i]) begin
          record_valid[i] <= 1'b0;
        end else if (offer_route[i] & slot_valid[i] & ~record_valid[i]) begin
          record_valid[i] <= 1'b1;
          record_id[7*i +: 7] <= offer_id[7*(i/8) +: 7];
        end
      end
    end
  end

  // Time the stored batches
  // A batch counts as waited once a 16-cycle timer has ticked 4 times while it
  // is stored, 49 to 64 cycles after it entered the slot. Three slices taking
  // turns on a channel keep each batch waiting up to 47 cycles, which must not
  // reserve, and the wait bound below grows with the threshold.
  assign wait_tick = (wait_timer == 4'd15);

  always @(posedge clk) begin
    if (!rst_n) begin
      wait_timer <= 4'd0;
      slot_wait <= 192'd0;
    end else begin
      wait_timer <= wait_timer + 4'd1;
      for (i = 0; i < 64; i = i + 1) begin
        if (!slot_valid[i]) begin
          slot_wait[3*i +: 3] <= 3'd0;
        end else if (wait_tick & ~slot_wait[3*i+2]) begin
          slot_wait[3*i +: 3] <= slot_wait[3*i +: 3] + 3'd1;
        end
      end
    end
  end

  // Reserve the slice of a batch that waited too long
  // From the cycle after a reservation of slice r by channel c, no other
  // channel grants r, and c grants only stored batches that end by the time r
  // frees, so both are free within 15 cycles. With CREDIT.value >= 16 and a
  // controller that returns each credit in the cycle after its request, the
  // credits of c are back within 6 more, so the reserved batch is granted at
  // most 21 cycles after the reservation and the next one is made 2 cycles
  // later. A channel keeps its choice until the slice takes it, and both levels
  // turn round-robin, so a waited batch is reserved after at most 7
  // reservations of its channel and 8 of its slice, each 23 cycles long. A
  // stored batch is therefore granted within 65 + 15 * 23 + 23 = 433 cycles,
  // and within 65 + 23 = 88 when it is the only waited batch of its channel
  // and slice.
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_reserve_row
      for (c = 0; c < 8; c = c + 1) begin : g_reserve_cell
        localparam integer I = 8 * s + c;
        wire fits;

        assign waited[I] = slot_valid[I] & slot_wait[3*I+2];

        // A window of a reserved channel ends by the time its slice frees
        assign fits = (slot_last[4*I+3:4*I] < reserved_count[4*c+3:4*c]);
        assign allowed[I] = reserved[I] | (~slice_reserved[s] & (~channel_reserved[c] | (slot_valid[I] & fits)));
      end
      assign slice_reserved[s] = |reserved[8*s+7:8*s];
    end

    for (c = 0; c < 8; c = c + 1) begin : g_reserve_column
      wire [7:0] column;
      wire [7:0] chosen;
      wire [7:0] taken;
      wire [7:0] holder;
      reg  [3:0] count;
      integer k;
      for (s = 0; s < 8; s = s + 1) begin : g_gather
        assign column[s] = waited[8*s+c];
        assign reserve_pick[8*s+c] = chosen[s];
        assign taken[s] = reserve_accept[8*s+c];
        assign holder[s] = reserved[8*s+c];
      end
      assign channel_reserved[c] = |holder;
      assign chosen = channel_reserved[c] ? 8'd0 : round_robin(column, reserve_channel_winner[8*c+7:8*c]);
      assign reserve_channel_taken[c] = |taken;
      always @* begin
        count = 4'd0;
        for (k = 0; k < 8; k = k + 1) begin
          count = count | ({4{reserved[8*k+c]}} & slice_count[4*k +: 4]);
        end
      end
      assign reserved_count[4*c+3:4*c] = count;
    end

    for (s = 0; s < 8; s = s + 1) begin : g_reserve_accept
      assign reserve_accept[8*s+7:8*s] = slice_reserved[s] ? 8'd0 : round_robin(reserve_pick[8*s+7:8*s], reserve_slice_winner[8*s+7:8*s]);
    end
  endgenerate

  integer n;
  always @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 64'd0;
      reserve_channel_winner <= 64'd0;
      reserve_slice_winner <= 64'd0;
    end else begin
      reserved <= (reserved | reserve_accept) & ~accept;
      for (i = 0; i < 8; i = i + 1) begin
        if (|reserve_accept[8*i +: 8]) begin
          reserve_slice_winner[8*i +: 8] <= reserve_accept[8*i +: 8];
        end
        if (reserve_channel_taken[i]) begin
          for (n = 0; n < 8; n = n + 1) begin
            reserve_channel_winner[8*i+n] <= reserve_accept[8*n+i];
          end
        end
      end
    end
  end

  // Select the granted candidate per slice and per channel
  reg [55:0] grant_id_next;
  reg [63:0] window_slice_next;
  reg [31:0] channel_last;
  reg [55:0] credit_granted;
  reg [7:0]  channel_single;
  reg [31:0] slice_last;
  reg [7:0]  slice_single;
  integer j;
  always @* begin
    grant_id_next = 56'd0;
    window_slice_next = 64'd0;
    channel_last = 32'd0;
    credit_granted = 56'd0;
    channel_single = 8'd0;
    slice_last = 32'd0;
    slice_single = 8'd0;
    for (i = 0; i < 8; i = i + 1) begin
      for (j = 0; j < 8; j = j + 1) begin
        grant_id_next[7*i +: 7] = grant_id_next[7*i +: 7] | ({7{accept[8*i+j]}} & candidate_id[7*(8*i+j) +: 7]);
        slice_last[4*i +: 4] = slice_last[4*i +: 4] | ({4{accept[8*i+j]}} & candidate_last[4*(8*i+j) +: 4]);
        slice_single[i] = slice_single[i] | (accept[8*i+j] & candidate_single[8*i+j]);
        window_slice_next[8*i+j] = accept[8*j+i];
        channel_last[4*i +: 4] = channel_last[4*i +: 4] | ({4{accept[8*j+i]}} & candidate_last[4*(8*j+i) +: 4]);
        credit_granted[7*i +: 7] = credit_granted[7*i +: 7] | ({7{accept[8*j+i]}} & credit_after[7*(8*j+i) +: 7]);
        channel_single[i] = channel_single[i] | (accept[8*j+i] & candidate_single[8*j+i]);
      end
    end
  end

  // Answer the slices
  always @(posedge clk) begin
    if (!rst_n) begin
      grant <= 8'd0;
      grant_id <= 56'd0;
      refuse <= 8'd0;
    end else begin
      grant <= slice_granted;
      grant_id <= grant_id_next;
      refuse <= refuse_next;
    end
  end

  // Start the channel windows
  always @(posedge clk) begin
    if (!rst_n) begin
      window_slice <= 64'd0;
      window_last <= 32'd0;
    end else begin
      window_slice <= window_slice_next;
      window_last <= channel_last;
    end
  end

  // Count credits per channel
  always @(posedge clk) begin
    if (!rst_n) begin
      credit <= 56'd0;
    end else begin
      for (i = 0; i < 8; i = i + 1) begin
        if (credit_load) begin
          credit[7*i +: 7] <= credit_value;
        end else if (channel_granted[i]) begin
          credit[7*i +: 7] <= credit_granted[7*i +: 7];
        end else begin
          credit[7*i +: 7] <= credit_plus[7*i +: 7];
        end
      end
    end
  end

  // Track the busy windows of channels and slices
  always @(posedge clk) begin
    if (!rst_n) begin
      channel_free <= 8'hff;
      channel_count <= 32'd0;
      channel_winner <= 64'd0;
    end else begin
      for (i = 0; i < 8; i = i + 1) begin
        if (channel_granted[i]) begin
          channel_count[4*i +: 4] <= channel_last[4*i +: 4];
          channel_free[i] <= channel_single[i];
          channel_winner[8*i +: 8] <= window_slice_next[8*i +: 8];
        end else begin
          if (channel_count[4*i +: 4] != 4'd0) begin
            channel_count[4*i +: 4] <= channel_count[4*i +: 4] - 4'd1;
          end
          channel_free[i] <= (channel_count[4*i+1 +: 3] == 3'd0);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      slice_free <= 8'hff;
      slice_count <= 32'd0;
      slice_winner <= 64'd0;
    end else begin
      for (i = 0; i < 8; i = i + 1) begin
        if (slice_granted[i]) begin
          slice_count[4*i +: 4] <= slice_last[4*i +: 4];
          slice_free[i] <= slice_single[i];
          slice_winner[8*i +: 8] <= accept[8*i +: 8];
        end else begin
          if (slice_count[4*i +: 4] != 4'd0) begin
            slice_count[4*i +: 4] <= slice_count[4*i +: 4] - 4'd1;
          end
          slice_free[i] <= (slice_count[4*i+1 +: 3] == 3'd0);
        end
      end
    end
  end

  assign idle = ~|slot_valid & ~|grant;

`ifndef SYNTHESIS
  // Check the match
  always @(posedge clk) begin
    if (rst_n) begin
      for (i = 0; i < 8; i = i + 1) begin
        assert ((accept[8*i +: 8] & (accept[8*i +: 8] - 8'd1)) == 8'd0)
          else $error("matcher: slice %0d accepted twice", i);
        assert (!(channel_granted[i] & ~channel_free[i]))
          else $error("matcher: channel %0d granted inside its window", i);
        assert (!(slice_granted[i] & ~slice_free[i]))
          else $error("matcher: slice %0d granted inside its window", i);
        assert (!(credit_return_q[i] & (credit[7*i +: 7] == 7'd127)))
          else $error("matcher: channel %0d returned more credits than the counter holds", i);
      end
      for (i = 0; i < 64; i = i + 1) begin
        assert (!(accept[i] & ~credit_ok[i]))
          else $error("matcher: grant without credit, slice %0d channel %0d", i / 8, i % 8);
      end
    end
  end

  // Check the reservations and refusal records
  reg [63:0]  record_valid_last;
  reg [447:0] record_id_last;
  reg [63:0]  slot_valid_last;
  always @(posedge clk) begin
    record_valid_last <= record_valid;
    record_id_last <= record_id;
    slot_valid_last <= slot_valid;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (i = 0; i < 8; i = i + 1) begin
        assert (!(slice_reserved[i] & |(accept[8*i +: 8] & ~reserved[8*i +: 8])))
          else $error("matcher: reserved slice %0d granted by another channel", i);
        assert ((reserved[8*i +: 8] & (reserved[8*i +: 8] - 8'd1)) == 8'd0)
          else $error("matcher: slice %0d reserved twice", i);
        assert (reserved_one_channel(reserved, i))
          else $error("matcher: channel %0d reserves two slices", i);
      end
      for (i = 0; i < 64; i = i + 1) begin
        assert (!(reserved[i] & ~slot_valid[i]))
          else $error("matcher: slice %0d reserved for channel %0d without a batch", i / 8, i % 8);
        assert (!(accept[i] & channel_reserved[i % 8] & ~reserved[i] & (~slot_valid[i] | (candidate_last[4*i +: 4] >= reserved_count[4*(i%8) +: 4]))))
          else $error("matcher: channel %0d granted slice %0d past its reserved slice", i % 8, i / 8);
        assert (!(accept[i] & ~slot_valid[i] & record_valid[i] & (offer_id[7*(i/8) +: 7] != record_id[7*i +: 7])))
          else $error("matcher: slot of slice %0d channel %0d granted a group other than its record", i / 8, i % 8);
        assert (!(slot_valid[i] & ~slot_valid_last[i] & record_valid_last[i] & (slot_id[7*i +: 7] != record_id_last[7*i +: 7])))
          else $error("matcher: slot of slice %0d channel %0d stored a group other than its record", i / 8, i % 8);
      end
    end
  end

  function reserved_one_channel;
    input [63:0] bits;
    input integer channel;
    reg   [7:0]  holders;
    integer m;
    begin
      for (m = 0; m < 8; m = m + 1) begin
        holders[m] = bits[8*m+channel];
      end
      reserved_one_channel = ((holders & (holders - 8'd1)) == 8'd0);
    end
  endfunction
`endif

endmodule
