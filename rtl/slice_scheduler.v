// Slice batch scheduler

module slice_scheduler #(
  parameter OPEN_ROWS = 4
) (
  input                         clk,
  input                         rst_n,
  input      [16*OPEN_ROWS-1:0] candidate,
  output reg                    offer_valid,
  output reg [6:0]              offer_entry,
  input      [35:0]             offer_key,
  input      [4:0]              offer_len,
  output reg                    bat_req,
  output reg [6:0]              bat_id,
  output reg [35:0]             bat_key,
  output reg [4:0]              bat_len,
  input                         bat_grant,
  input      [6:0]              bat_grant_id,
  input                         bat_refuse,
  output reg                    grant_valid,
  output reg [6:0]              grant_entry,
  output                        refuse_valid,
  output     [6:0]              refuse_entry
);

  localparam ENTRIES = 16 * OPEN_ROWS;
  localparam [6:0] LAST_ENTRY = ENTRIES - 1;

  reg [6:0] last_entry;
  reg       sent_valid;
  reg [6:0] sent_entry;
  reg       answer_valid;
  reg [6:0] answer_entry;
  reg       refuse_q;

  // Mark the entries whose offer is still unanswered
  // A refused group is not offerable until its answer arrives, so the pick
  // stops at its entry rather than pass it. Passing it would let the next
  // offers of its channel go to groups beyond it, which the top may take
  // ahead of it lap after lap.
  reg [ENTRIES-1:0] unanswered;
  integer           index;

  always @(*) begin
    for (index = 0; index < ENTRIES; index = index + 1) begin
      unanswered[index] = (offer_valid & (offer_entry == index[6:0])) | (bat_req & (bat_id == index[6:0])) | (sent_valid & (sent_entry == index[6:0])) | (answer_valid & (answer_entry == index[6:0]));
    end
  end

  // Pick the first entry after the last offered one
  wire [ENTRIES-1:0] stop = candidate | unanswered;
  wire [ENTRIES-1:0] above_last = {{(ENTRIES-1){1'b1}}, 1'b0} << last_entry;
  wire [ENTRIES-1:0] stop_above = stop & above_last;
  wire [ENTRIES-1:0] pool = (|stop_above) ? stop_above : stop;
  wire [ENTRIES-1:0] first_stop = pool & (~pool + {{(ENTRIES-1){1'b0}}, 1'b1});
  wire               pick_valid = |(first_stop & candidate);

  reg [6:0] pick_entry;

  always @(*) begin
    pick_entry = 7'd0;
    for (index = 0; index < ENTRIES; index = index + 1) begin
      if (first_stop[index]) begin
        pick_entry = pick_entry | index[6:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_entry <= 7'd0;
      last_entry <= LAST_ENTRY;
    end else begin
      offer_valid <= pick_valid;
      offer_entry <= pick_entry;
      if (pick_valid) begin
        last_entry <= pick_entry;
      end
    end
  end

  // Register the offer
  // bat_req rises two cycles after the group turns released, one cycle to
  // pick it and one to read its entry.
  always @(posedge clk) begin
    if (!rst_n) begin
      bat_req <= 1'b0;
      bat_id <= 7'd0;
      bat_key <= 36'd0;
      bat_len <= 5'd0;
    end else begin
      bat_req <= offer_valid;
      bat_id <= offer_entry;
      bat_key <= offer_key;
      bat_len <= offer_len;
    end
  end

  // Remember each offer until its answer is due
  always @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      sent_entry <= 7'd0;
      answer_valid <= 1'b0;
      answer_entry <= 7'd0;
    end else begin
      sent_valid <= bat_req;
      sent_entry <= bat_id;
      answer_valid <= sent_valid;
      answer_entry <= sent_entry;
    end
  end

  // Register the answers
  always @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_entry <= 7'd0;
      refuse_q <= 1'b0;
    end else begin
      grant_valid <= bat_grant;
      grant_entry <= bat_grant_id;
      refuse_q <= bat_refuse;
    end
  end

  assign refuse_valid = refuse_q & answer_valid;
  assign refuse_entry = answer_entry;

`ifndef SYNTHESIS
  // Hold the checks until reset has been seen
  // Gate-level runs start from random register states, so a check must not
  // judge the cycles before the slice's reset has acted.
  reg reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(refuse_q && !answer_valid)) else $error("refusal without an offer two cycles earlier");
    end
  end
`endif

endmodule
