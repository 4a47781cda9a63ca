// Batch list walker

module slice_walker (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              walk_start,
  input      [8:0]   walk_head,
  input      [4:0]   walk_len,
  output reg         walk_busy,
  input              bist_active,
  input              bist_read,
  input      [6:0]   bist_address,
  output     [3:0]   descriptor_read,
  output     [6:0]   descriptor_address,
  input      [255:0] descriptor_data,
  output             pointer_read,
  output     [6:0]   pointer_address,
  input      [35:0]  pointer_fields,
  output reg         dsc_valid,
  output reg [63:0]  dsc_data,
  output             free_valid,
  output     [8:0]   free_index
);

  reg        read_valid;
  reg [8:0]  read_index;
  reg [3:0]  read_left;
  reg        read_more;

  // Select the next pointer of the index in flight
  reg [8:0] next_index;

  always @(*) begin
    case (read_index[1:0])
      2'd0: next_index = pointer_fields[8:0];
      2'd1: next_index = pointer_fields[17:9];
      2'd2: next_index = pointer_fields[26:18];
      default: next_index = pointer_fields[35:27];
    endcase
  end

  // Address the SRAMs
  // The chase select comes from a register and walk_start, so the pointer
  // read data passes one 2:1 multiplexer on its way back to the read address.
  wire       chase = read_more & ~walk_start;
  wire [6:0] head_descriptor_address = bist_active ? bist_address : walk_head[6:0];
  wire [6:0] head_pointer_address = bist_active ? bist_address : walk_head[8:2];
  wire [3:0] head_bank = walk_start ? (4'd1 << walk_head[8:7]) : 4'd0;
  wire [3:0] next_bank = 4'd1 << next_index[8:7];

  assign descriptor_address = chase ? next_index[6:0] : head_descriptor_address;
  assign pointer_address = chase ? next_index[8:2] : head_pointer_address;
  assign descriptor_read = (chase ? next_bank : head_bank) | {4{bist_read}};
  assign pointer_read = chase | walk_start | bist_read;

  // Track the read in flight
  wire [3:0] walk_left = walk_len[3:0] - 4'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= 9'd0;
      read_left <= 4'd0;
      read_more <= 1'b0;
    end else if (walk_start) begin
      read_valid <= 1'b1;
      read_index <= walk_head;
      read_left <= walk_left;
      read_more <= walk_len > 5'd1;
    end else if (read_more) begin
      read_valid <= 1'b1;
      read_index <= next_index;
      read_left <= read_left - 4'd1;
      read_more <= read_left != 4'd1;
    end else begin
      read_valid <= 1'b0;
    end
  end

  // Register the descriptor
  reg  [63:0] descriptor_word;
  wire        dsc_clk;

  always @(*) begin
    case (read_index[8:7])
      2'd0: descriptor_word = descriptor_data[63:0];
      2'd1: descriptor_word = descriptor_data[127:64];
      2'd2: descriptor_word = descriptor_data[191:128];
      default: descriptor_word = descriptor_data[255:192];
    endcase
  end

  cell_clock_gate u_dsc_gate (
    .clk       (clk),
    .enable    (read_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (dsc_clk)
  );

  always @(posedge dsc_clk) begin
    if (!rst_n) begin
      dsc_data <= 64'd0;
    end else begin
      dsc_data <= descriptor_word;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      dsc_valid <= 1'b0;
      walk_busy <= 1'b0;
    end else begin
      dsc_valid <= read_valid;
      walk_busy <= walk_start | read_valid;
    end
  end

  // Return every index once it has been read
  assign free_valid = read_valid;
  assign free_index = read_index;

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
      assert (!(walk_start && read_more)) else $error("walk_start before the last read of the previous walk");
      assert (!(walk_start && walk_len == 5'd0)) else $error("walk_start with walk_len 0");
    end
  end
`endif

endmodule
