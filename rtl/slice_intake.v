// Slice request intake

module slice_intake (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             l2_valid,
  input      [63:0] l2_desc,
  output reg        l2_ready,
  input             port_closed,
  input      [9:0]  free_count,
  output            lookup_valid,
  output     [39:0] lookup_address,
  input             lookup_stream,
  output            i1_valid,
  output     [35:0] i1_key,
  output            i1_stream,
  output            i1_indexed,
  output     [8:0]  i1_index,
  input             place,
  input             alloc_valid,
  input      [8:0]  alloc_index,
  output            alloc_take,
  input             link,
  input      [8:0]  link_tail,
  output reg        app_valid,
  output reg [8:0]  app_index,
  output reg [63:0] app_desc,
  output reg        app_link,
  output reg [8:0]  app_tail,
  output            empty
);

  reg        l2_valid_q;
  reg        ready_sampled;
  reg [63:0] l2_desc_q;
  reg [1:0]  skid_count;
  reg        skid_read;
  reg        use_slot0;
  reg        use_slot1;
  reg [64:0] skid_slot0;
  reg [64:0] skid_slot1;
  reg        slot0_indexed;
  reg        slot1_indexed;
  reg [8:0]  slot0_index;
  reg [8:0]  slot1_index;
  wire       desc_clk;
  wire       app_clk;

  // Register the port
  always @(posedge clk) begin
    if (!rst_n) begin
      l2_valid_q <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      l2_valid_q <= l2_valid;
      ready_sampled <= l2_ready;
    end
  end

  cell_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (l2_ready | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always @(posedge desc_clk) begin
    if (!rst_n) begin
      l2_desc_q <= 64'd0;
    end else begin
      l2_desc_q <= l2_desc;
    end
  end

  wire taken = l2_valid_q & ready_sampled;

  assign lookup_valid = taken;
  assign lookup_address = l2_desc_q[39:0];

  // Present the oldest waiting request to I1
  // The source selects are registered to keep them off the compare path.
  wire        skid_any = skid_count != 2'd0;
  wire        use_port = ~use_slot0 & ~use_slot1;
  wire [64:0] port_entry = {lookup_stream, l2_desc_q};
  wire [64:0] i1_entry = ({65{use_slot0}} & skid_slot0) | ({65{use_slot1}} & skid_slot1) | ({65{use_port}} & port_entry);
  wire [63:0] i1_desc = i1_entry[63:0];

  assign i1_valid = skid_any | taken;
  assign i1_key = i1_desc[39:4];
  assign i1_stream = i1_entry[64];

  // Hold what I1 could not place, and what arrives behind it
  // A taken request is written to the next free slot even when I1 places
  // it at once, because the slot is not counted then.
  wire       pop = skid_any & place;
  wire       push = taken & (skid_any | ~place);
  wire [1:0] skid_count_next = skid_count - {1'b0, pop} + {1'b0, push};
  wire       skid_read_next = skid_read ^ pop;
  wire       skid_write = skid_read ^ skid_count[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      use_slot0 <= 1'b0;
      use_slot1 <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_read <= skid_read_next;
      use_slot0 <= (skid_count_next != 2'd0) & ~skid_read_next;
      use_slot1 <= (skid_count_next != 2'd0) & skid_read_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_slot0 <= 65'd0;
      skid_slot1 <= 65'd0;
    end else if (taken) begin
      if (skid_write) begin
        skid_slot1 <= port_entry;
      end else begin
        skid_slot0 <= port_entry;
      end
    end
  end

  // Take a descriptor index for the I1 request before its compare
  // The index is taken in the first I1 cycle with one at the head of the
  // free list, whether or not the request is placed, and a request that
  // goes to the skid buffer keeps it. This keeps the row compare out of the
  // free-list pop.
  wire       i1_held = (use_slot0 & slot0_indexed) | (use_slot1 & slot1_indexed);
  wire [8:0] held_index = use_slot0 ? slot0_index : slot1_index;

  assign alloc_take = i1_valid & ~i1_held & alloc_valid;
  assign i1_indexed = i1_held | alloc_valid;
  assign i1_index = i1_held ? held_index : alloc_index;

  // Keep the taken index with the request in the skid buffer
  // The slot of a request from the port is written whether or not I1
  // places it, like the request itself.
  wire write_slot0 = taken & ~skid_write;
  wire write_slot1 = taken & skid_write;
  wire head_slot0 = use_slot0 & alloc_take;
  wire head_slot1 = use_slot1 & alloc_take;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot0_indexed <= 1'b0;
      slot0_index <= 9'd0;
    end else if (write_slot0 | head_slot0) begin
      slot0_indexed <= head_slot0 | (use_port & alloc_valid);
      slot0_index <= alloc_index;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      slot1_indexed <= 1'b0;
      slot1_index <= 9'd0;
    end else if (write_slot1 | head_slot1) begin
      slot1_indexed <= head_slot1 | (use_port & alloc_valid);
      slot1_index <= alloc_index;
    end
  end

  // Open the port only with room for every request that can still arrive
  // The count covers the register, the skid buffer, a transfer in this
  // cycle and one more in the next, because free_count lags a take by one.
  // A request in the skid buffer may hold its index already, so the count
  // can be up to two higher than needed.
  wire [2:0] outstanding = {2'd0, taken} + {1'b0, skid_count} + {2'd0, l2_ready};
  wire       ready_next = ~port_closed & (skid_count_next == 2'd0) & (free_count > {7'd0, outstanding});

  always @(posedge clk) begin
    if (!rst_n) begin
      l2_ready <= 1'b0;
    end else begin
      l2_ready <= ready_next;
    end
  end

  // Stage I2 drives the store
  always @(posedge clk) begin
    if (!rst_n) begin
      app_valid <= 1'b0;
      app_index <= 9'd0;
      app_link <= 1'b0;
      app_tail <= 9'd0;
    end else begin
      app_valid <= place;
      app_index <= i1_index;
      app_link <= link;
      app_tail <= link_tail;
    end
  end

  cell_clock_gate u_app_gate (
    .clk       (clk),
    .enable    (i1_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (app_clk)
  );

  always @(posedge app_clk) begin
    if (!rst_n) begin
      app_desc <= 64'd0;
    end else begin
      app_desc <= i1_desc;
    end
  end

  assign empty = ~taken & ~skid_any & ~app_valid;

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
      assert (!(push && !pop && skid_count == 2'd2)) else $error("skid buffer overflow");
    end
  end
`endif

endmodule
