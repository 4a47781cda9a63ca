// Sequential stream detector

module slice_stream_detector (
  input         clk,
  input         rst_n,
  input         lookup_valid,
  input  [39:0] lookup_address,
  output        stream
);

  localparam STREAMS = 16;

  wire [STREAMS-1:0]         hit;
  wire [STREAMS*STREAMS-1:0] newer;
  wire [STREAMS-1:0]         least_recent;

  assign stream = |hit;

  // Advance every hit entry, or replace the least recently used one
  wire [STREAMS-1:0] touch = lookup_valid ? (stream ? hit : least_recent) : {STREAMS{1'b0}};
  wire [39:0]        next_address = lookup_address + 40'd1;

  genvar entry;
  genvar other;
  generate
    for (entry = 0; entry < STREAMS; entry = entry + 1) begin : gen_entry
      reg [39:0] address;
      reg        valid;

      always @(posedge clk) begin
        if (!rst_n) begin
          address <= 40'd0;
          valid <= 1'b0;
        end else if (touch[entry]) begin
          address <= next_address;
          valid <= 1'b1;
        end
      end

      assign hit[entry] = valid & (address == lookup_address);

      // Keep the recency against each higher entry
      // A set bit means this entry was used after the other one.
      for (other = 0; other < STREAMS; other = other + 1) begin : gen_order
        if (other > entry) begin : gen_pair
          reg used_later;

          always @(posedge clk) begin
            if (!rst_n) begin
              used_later <= 1'b0;
            end else if (touch[entry] & ~touch[other]) begin
              used_later <= 1'b1;
            end else if (touch[other] & ~touch[entry]) begin
              used_later <= 1'b0;
            end
          end

          assign newer[STREAMS*entry + other] = used_later;
          assign newer[STREAMS*other + entry] = ~used_later;
        end else if (other == entry) begin : gen_self
          assign newer[STREAMS*entry + other] = 1'b0;
        end
      end

      assign least_recent[entry] = ~|newer[STREAMS*entry +: STREAMS];
    end
  endgenerate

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
      assert (!(lookup_valid && (least_recent & (least_recent - 1'b1)) != 0)) else $error("two least recent stream entries");
      assert (!(lookup_valid && least_recent == 0)) else $error("no least recent stream entry");
    end
  end
`endif

endmodule
