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
  localparam WAYS = OPEN_ROWS;

  reg [3:0] last_bank;
  reg       sent_valid;
  reg [6:0] sent_entry;
  reg       answer_valid;
  reg [6:0] answer_entry;
  reg       refuse_q;

  // Pick a bank round robin among those with an offerable group
  wire [15:0] eligible;

  genvar bank;
  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : gen_bank
      assign eligible[bank] = |candidate[WAYS*bank +: WAYS];
    end
  endgenerate

  wire [15:0] above_last = 16'hFFFE << last_bank;
  wire [15:0] eligible_above = eligible & above_last;
  wire [15:0] pool = (|eligible_above) ? eligible_above : eligible;
  wire [15:0] pick_bank = pool & (~pool + 16'd1);

  reg [3:0] pick_bank_number;
  reg [6:0] pick_entry;
  integer   index;

  always @(*) begin
    pick_bank_number = 4'd0;
    pick_entry = 7'd0;
    for (index = 0; index < 16; index = index + 1) begin
      if (pick_bank[index]) begin
        pick_bank_number = pick_bank_number | index[3:0];
      end
    end
    for (index = 0; index < ENTRIES; index = index + 1) begin
      if (pick_bank[index / WAYS] & candidate[index]) begin
        pick_entry = pick_entry | index[6:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_entry <= 7'd0;
      last_bank <= 4'd15;
    end else begin
      offer_valid <= |eligible;
      offer_entry <= pick_entry;
      if (|eligible) begin
        last_bank <= pick_bank_number;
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
