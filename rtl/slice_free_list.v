// Descriptor free list

module slice_free_list (
  input            clk,
  input            rst_n,
  input            scan_en,
  output reg       alloc_valid,
  output     [8:0] alloc_index,
  input            alloc_take,
  input            free_valid,
  input      [8:0] free_index,
  output reg [9:0] free_count
);

  wire [15:0] slot_valid;
  wire [79:0] slot_offset;
  wire [15:0] slot_take;
  wire        push;

  reg  [35:0] queue;
  reg  [2:0]  queue_count;

  // Keep one claimed free index per group of 32
  genvar group;
  generate
    for (group = 0; group < 16; group = group + 1) begin : gen_group
      localparam [3:0] GROUP = group;
      reg  [31:0] word;
      reg         claimed;
      reg  [4:0]  claimed_offset;
      wire        map_clk;
      wire        word_any = |word;
      wire [31:0] word_first = word & (~word + 32'd1);
      reg  [4:0]  first_offset;
      integer     bit_number;

      // Encode the lowest free bit
      always @(*) begin
        first_offset = 5'd0;
        for (bit_number = 0; bit_number < 32; bit_number = bit_number + 1) begin
          if (word_first[bit_number]) begin
            first_offset = first_offset | bit_number[4:0];
          end
        end
      end

      // Refill the slot when it is empty or taken this cycle
      wire        refill = ~claimed | slot_take[group];
      wire        return_hit = free_valid & (free_index[8:5] == GROUP);
      wire [31:0] return_bit = return_hit ? (32'd1 << free_index[4:0]) : 32'd0;
      wire [31:0] claim_bit = refill ? word_first : 32'd0;

      // Gate on any push, not on this group's pick, to keep the priority
      // encoder out of the clock-gate enable path.
      wire        map_enable = ~rst_n | (word_any & (~claimed | push)) | return_hit;

      cell_clock_gate u_map_gate (
        .clk       (clk),
        .enable    (map_enable),
        .scan_en   (scan_en),
        .gated_clk (map_clk)
      );

      // Update the free map
      always @(posedge map_clk) begin
        if (!rst_n) begin
          word <= {32{1'b1}};
        end else begin
          word <= (word & ~claim_bit) | return_bit;
        end
      end

      // Load the slot
      always @(posedge clk) begin
        if (!rst_n) begin
          claimed <= 1'b0;
          claimed_offset <= 5'd0;
        end else if (refill) begin
          claimed <= word_any;
          claimed_offset <= first_offset;
        end
      end

      assign slot_valid[group] = claimed;
      assign slot_offset[5*group +: 5] = claimed_offset;
    end
  endgenerate

  // Pick the lowest claimed slot
  wire [15:0] pick = slot_valid & (~slot_valid + 16'd1);
  wire        pick_any = |slot_valid;
  assign push = pick_any & ~queue_count[2];
  reg  [3:0]  pick_group;
  reg  [4:0]  pick_offset;
  integer     slot;

  always @(*) begin
    pick_group = 4'd0;
    pick_offset = 5'd0;
    for (slot = 0; slot < 16; slot = slot + 1) begin
      if (pick[slot]) begin
        pick_group = pick_group | slot[3:0];
        pick_offset = pick_offset | slot_offset[5*slot +: 5];
      end
    end
  end

  assign slot_take = push ? pick : 16'd0;

  // Shift the queue on a take and append at its end
  wire        pop = alloc_take & alloc_valid;
  wire [1:0]  push_slot = queue_count[1:0] - {1'b0, pop};
  wire [3:0]  push_at = push ? (4'd1 << push_slot) : 4'd0;
  wire [35:0] queue_shifted = pop ? {9'd0, queue[35:9]} : queue;
  wire [8:0]  push_index = {pick_group, pick_offset};
  wire [2:0]  queue_count_next = queue_count - {2'd0, pop} + {2'd0, push};
  reg  [35:0] queue_next;
  integer     entry;

  always @(*) begin
    queue_next = queue_shifted;
    for (entry = 0; entry < 4; entry = entry + 1) begin
      if (push_at[entry]) begin
        queue_next[9*entry +: 9] = push_index;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue <= 36'd0;
      queue_count <= 3'd0;
      alloc_valid <= 1'b0;
    end else begin
      queue <= queue_next;
      queue_count <= queue_count_next;
      alloc_valid <= queue_count_next != 3'd0;
    end
  end

  assign alloc_index = queue[8:0];

  // Count free indices
  always @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 10'd512;
    end else begin
      free_count <= free_count - {9'd0, pop} + {9'd0, free_valid};
    end
  end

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
      assert (!(alloc_take && !alloc_valid)) else $error("alloc_take without alloc_valid");
    end
  end
`endif

endmodule
