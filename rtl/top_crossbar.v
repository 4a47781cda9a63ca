// Channel crossbar
module top_crossbar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [63:0]  window_slice,
  input  wire [31:0]  window_last,
  input  wire [7:0]   dsc_valid,
  input  wire [511:0] dsc_data,
  output reg  [7:0]   ch_valid,
  output reg  [511:0] ch_desc,
  output wire         idle
);

  // Index 8 * channel + slice for the one-hot selects.

  reg [63:0] second_slice;
  reg [31:0] second_last;
  reg [63:0] third_slice;
  reg [31:0] third_last;
  reg [63:0] select;
  reg [31:0] remaining;

  // Delay the grant until the slice streams
  always @(posedge clk) begin
    if (!rst_n) begin
      second_slice <= 64'd0;
      second_last <= 32'd0;
      third_slice <= 64'd0;
      third_last <= 32'd0;
    end else begin
      second_slice <= window_slice;
      second_last <= window_last;
      third_slice <= second_slice;
      third_last <= second_last;
    end
  end

  // Hold each window for its length
  integer c;
  always @(posedge clk) begin
    if (!rst_n) begin
      select <= 64'd0;
      remaining <= 32'd0;
    end else begin
      for (c = 0; c < 8; c = c + 1) begin
        if (third_slice[8*c +: 8] != 8'd0) begin
          select[8*c +: 8] <= third_slice[8*c +: 8];
          remaining[4*c +: 4] <= third_last[4*c +: 4];
        end else if (remaining[4*c +: 4] != 4'd0) begin
          remaining[4*c +: 4] <= remaining[4*c +: 4] - 4'd1;
        end else begin
          select[8*c +: 8] <= 8'd0;
        end
      end
    end
  end

  // Multiplex the owner onto each channel
  reg [7:0]   valid_mux;
  reg [511:0] data_mux;
  integer s;
  always @* begin
    valid_mux = 8'd0;
    data_mux = 512'd0;
    for (c = 0; c < 8; c = c + 1) begin
      for (s = 0; s < 8; s = s + 1) begin
        valid_mux[c] = valid_mux[c] | (select[8*c+s] & dsc_valid[s]);
        data_mux[64*c +: 64] = data_mux[64*c +: 64] | ({64{select[8*c+s]}} & dsc_data[64*s +: 64]);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ch_valid <= 8'd0;
      ch_desc <= 512'd0;
    end else begin
      ch_valid <= valid_mux;
      ch_desc <= data_mux;
    end
  end

  assign idle = ~|second_slice & ~|third_slice & ~|select;

`ifndef SYNTHESIS
  // Check that slices stream exactly inside their windows
  reg [7:0] owners;
  always @* begin
    owners = 8'd0;
    for (c = 0; c < 8; c = c + 1) begin
      owners = owners | select[8*c +: 8];
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (c = 0; c < 8; c = c + 1) begin
        assert ((select[8*c +: 8] == 8'd0) || ((select[8*c +: 8] & dsc_valid) != 8'd0))
          else $error("crossbar: owner of channel %0d shows no descriptor in its window", c);
        assert ((select[8*c +: 8] & (select[8*c +: 8] - 8'd1)) == 8'd0)
          else $error("crossbar: channel %0d has two owners", c);
      end
      for (s = 0; s < 8; s = s + 1) begin
        assert (!(dsc_valid[s] & ~owners[s]))
          else $error("crossbar: slice %0d shows a descriptor outside a window", s);
      end
      for (c = 0; c < 8; c = c + 1) begin
        for (s = c + 1; s < 8; s = s + 1) begin
          assert ((select[8*c +: 8] & select[8*s +: 8]) == 8'd0)
            else $error("crossbar: one slice owns channels %0d and %0d", c, s);
        end
      end
    end
  end
`endif

endmodule
