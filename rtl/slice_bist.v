// Memory BIST, March C-

module slice_bist (
  input              clk,
  input              rst_n,
  input              bist_start,
  input              store_empty,
  output reg         bist_active,
  output reg         bist_done,
  output reg         bist_fail,
  output             write_enable,
  output     [6:0]   write_address,
  output             write_value,
  output reg         read_enable,
  output reg [6:0]   read_address,
  input      [255:0] descriptor_data,
  input      [63:0]  pointer_data
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] RUN = 2'd1;
  localparam [1:0] FLUSH = 2'd2;
  localparam [1:0] DONE = 2'd3;

  reg [1:0] state;
  reg [2:0] element;
  reg [6:0] address;
  reg       phase;
  reg [1:0] flush_left;

  // Decode the March element
  // Elements 1 to 4 read, then write the complement at the same address in
  // the next cycle, so a row is never read and written in one cycle.
  wire running = state == RUN;
  wire two_step = (element != 3'd0) & (element != 3'd5);
  wire descending = (element == 3'd3) | (element == 3'd4);
  wire op_read = running & ((element == 3'd5) | (two_step & ~phase));
  wire op_write = running & ((element == 3'd0) | (two_step & phase));
  wire op_expect = two_step & ~element[0];
  wire step = ~two_step | phase;
  wire last_address = descending ? (address == 7'd0) : (address == 7'd127);
  wire next_descending = (element == 3'd2) | (element == 3'd3);

  assign write_enable = op_write;
  assign write_address = address;
  assign write_value = two_step & element[0];

  // Start once the store is empty
  // DONE waits for bist_start to fall, so a held bist_start runs BIST once.
  wire go = bist_start & store_empty;

  // Sequence the elements
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      address <= 7'd0;
      phase <= 1'b0;
      flush_left <= 2'd0;
      bist_active <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          element <= 3'd0;
          address <= 7'd0;
          phase <= 1'b0;
          if (go) begin
            state <= RUN;
            bist_active <= 1'b1;
          end
        end
        RUN: begin
          if (!step) begin
            phase <= 1'b1;
          end else if (!last_address) begin
            phase <= 1'b0;
            address <= descending ? address - 7'd1 : address + 7'd1;
          end else if (element != 3'd5) begin
            phase <= 1'b0;
            element <= element + 3'd1;
            address <= next_descending ? 7'd127 : 7'd0;
          end else begin
            state <= FLUSH;
            flush_left <= 2'd2;
          end
        end
        FLUSH: begin
          flush_left <= flush_left - 2'd1;
          if (flush_left == 2'd0) begin
            state <= bist_start ? DONE : IDLE;
            bist_active <= 1'b0;
            bist_done <= bist_start;
          end
        end
        default: begin
          if (!bist_start) begin
            state <= IDLE;
            bist_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // Compare the read data two cycles after the read is issued
  reg        expect_pins;
  reg        check_data;
  reg        expect_data;
  reg [4:0]  mismatch;
  reg        error;
  wire [63:0] expect_word = {64{expect_data}};

  always @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= 7'd0;
      expect_pins <= 1'b0;
      check_data <= 1'b0;
      expect_data <= 1'b0;
      mismatch <= 5'd0;
    end else begin
      read_enable <= op_read;
      read_address <= address;
      expect_pins <= op_expect;
      check_data <= read_enable;
      expect_data <= expect_pins;
      mismatch[0] <= check_data & (|(descriptor_data[63:0] ^ expect_word));
      mismatch[1] <= check_data & (|(descriptor_data[127:64] ^ expect_word));
      mismatch[2] <= check_data & (|(descriptor_data[191:128] ^ expect_word));
      mismatch[3] <= check_data & (|(descriptor_data[255:192] ^ expect_word));
      mismatch[4] <= check_data & (|(pointer_data ^ expect_word));
    end
  end

  // Collect the result
  always @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      if (go && state == IDLE) begin
        error <= 1'b0;
      end else begin
        error <= error | (|mismatch);
      end
      if (state == FLUSH && flush_left == 2'd0) begin
        bist_fail <= bist_start & (error | (|mismatch));
      end else if (state == DONE && !bist_start) begin
        bist_fail <= 1'b0;
      end
    end
  end

endmodule
