// Slice configuration and status

module slice_config (
  input            clk,
  input            rst_n,
  input      [9:0] cfg_age_stream,
  input      [9:0] cfg_age_random,
  input      [4:0] cfg_batch_max,
  input            cfg_drain,
  input            bist_start,
  output reg [9:0] age_stream,
  output reg [9:0] age_random,
  output reg [4:0] batch_max,
  output reg       drain,
  output           port_closed,
  input            l2_ready,
  input            intake_empty,
  input            table_empty,
  input            walk_busy,
  input            bist_active,
  output reg       store_bist_start,
  output reg       sts_idle
);

  reg bist_request;

  // Register the configuration
  always @(posedge clk) begin
    if (!rst_n) begin
      age_stream <= 10'd0;
      age_random <= 10'd0;
      batch_max <= 5'd0;
      drain <= 1'b1;
      bist_request <= 1'b1;
    end else begin
      age_stream <= cfg_age_stream;
      age_random <= cfg_age_random;
      batch_max <= cfg_batch_max;
      drain <= cfg_drain;
      bist_request <= bist_start;
    end
  end

  assign port_closed = drain | bist_request | bist_active;

  // Report idle once drained and empty
  // The current l2_ready is checked, so a request taken in this cycle keeps
  // sts_idle low in the next one.
  wire idle_next = drain & ~l2_ready & intake_empty & table_empty & ~walk_busy & ~bist_active;

  // Hold the BIST start until the slice is idle
  always @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
      store_bist_start <= 1'b0;
    end else begin
      sts_idle <= idle_next;
      store_bist_start <= bist_request & (store_bist_start | sts_idle);
    end
  end

endmodule
