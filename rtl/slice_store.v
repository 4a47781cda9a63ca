// Slice descriptor store

module slice_store (
  input         clk,
  input         rst_n,
  input         scan_en,
  output        alloc_valid,
  output [8:0]  alloc_index,
  input         alloc_take,
  output [9:0]  free_count,
  input         app_valid,
  input  [8:0]  app_index,
  input  [63:0] app_desc,
  input         app_link,
  input  [8:0]  app_tail,
  input         walk_start,
  input  [8:0]  walk_head,
  input  [4:0]  walk_len,
  output        dsc_valid,
  output [63:0] dsc_data,
  output        walk_busy,
  input         bist_start,
  output        bist_done,
  output        bist_fail,
  output        bist_active
);

  wire         free_valid;
  wire [8:0]   free_index;
  wire [3:0]   descriptor_read;
  wire [6:0]   descriptor_read_address;
  wire [255:0] descriptor_data;
  wire         pointer_read;
  wire [6:0]   pointer_read_address;
  wire [63:0]  pointer_data;
  wire         bist_write;
  wire [6:0]   bist_write_address;
  wire         bist_write_value;
  wire         bist_read;
  wire [6:0]   bist_read_address;

  // Allocate and return indices
  slice_free_list u_free_list (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .alloc_valid (alloc_valid),
    .alloc_index (alloc_index),
    .alloc_take  (alloc_take),
    .free_valid  (free_valid),
    .free_index  (free_index),
    .free_count  (free_count)
  );

  // Walk the batch lists
  slice_walker u_walker (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .walk_start         (walk_start),
    .walk_head          (walk_head),
    .walk_len           (walk_len),
    .walk_busy          (walk_busy),
    .bist_active        (bist_active),
    .bist_read          (bist_read),
    .bist_address       (bist_read_address),
    .descriptor_read    (descriptor_read),
    .descriptor_address (descriptor_read_address),
    .descriptor_data    (descriptor_data),
    .pointer_read       (pointer_read),
    .pointer_address    (pointer_read_address),
    .pointer_fields     ({pointer_data[56:48], pointer_data[40:32], pointer_data[24:16], pointer_data[8:0]}),
    .dsc_valid          (dsc_valid),
    .dsc_data           (dsc_data),
    .free_valid         (free_valid),
    .free_index         (free_index)
  );

  // Test the SRAMs
  slice_bist u_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_start      (bist_start),
    .store_empty     (free_count[9] & ~walk_busy & ~app_valid & ~alloc_take),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .write_enable    (bist_write),
    .write_address   (bist_write_address),
    .write_value     (bist_write_value),
    .read_enable     (bist_read),
    .read_address    (bist_read_address),
    .descriptor_data (descriptor_data),
    .pointer_data    (pointer_data)
  );

  // Register the writes in front of the SRAM pins
  reg  [3:0]  descriptor_write;
  reg  [6:0]  descriptor_write_address;
  reg  [63:0] descriptor_write_data;
  reg         pointer_write;
  reg  [6:0]  pointer_write_address;
  reg  [3:0]  pointer_field;
  reg  [8:0]  pointer_index;
  reg         pointer_pad;
  wire        write_data_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      descriptor_write <= 4'd0;
      descriptor_write_address <= 7'd0;
      pointer_write <= 1'b0;
      pointer_write_address <= 7'd0;
      pointer_field <= 4'd0;
      pointer_index <= 9'd0;
      pointer_pad <= 1'b0;
    end else if (bist_active) begin
      descriptor_write <= {4{bist_write}};
      descriptor_write_address <= bist_write_address;
      pointer_write <= bist_write;
      pointer_write_address <= bist_write_address;
      pointer_field <= 4'b1111;
      pointer_index <= {9{bist_write_value}};
      pointer_pad <= bist_write_value;
    end else begin
      descriptor_write <= app_valid ? (4'd1 << app_index[8:7]) : 4'd0;
      descriptor_write_address <= app_index[6:0];
      pointer_write <= app_valid & app_link;
      pointer_write_address <= app_tail[8:2];
      pointer_field <= 4'd1 << app_tail[1:0];
      pointer_index <= app_index;
      pointer_pad <= 1'b0;
    end
  end

  cell_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (~rst_n | app_valid | bist_write),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always @(posedge write_data_clk) begin
    if (!rst_n) begin
      descriptor_write_data <= 64'd0;
    end else if (bist_active) begin
      descriptor_write_data <= {64{bist_write_value}};
    end else begin
      descriptor_write_data <= app_desc;
    end
  end

  // Store descriptor i in SRAM i[8:7], row i[6:0]
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : gen_descriptor
      cell_sram u_sram (
        .clk           (clk),
        .read_enable   (descriptor_read[bank]),
        .read_address  (descriptor_read_address),
        .read_data     (descriptor_data[64*bank +: 64]),
        .write_enable  (descriptor_write[bank]),
        .write_address (descriptor_write_address),
        .write_data    (descriptor_write_data),
        .write_mask    ({64{1'b1}})
      );
    end
  endgenerate

  // Store the next pointer of i in row i[8:2], field i[1:0]
  wire [15:0] pointer_word = {{7{pointer_pad}}, pointer_index};

  cell_sram u_pointer_sram (
    .clk           (clk),
    .read_enable   (pointer_read),
    .read_address  (pointer_read_address),
    .read_data     (pointer_data),
    .write_enable  (pointer_write),
    .write_address (pointer_write_address),
    .write_data    ({4{pointer_word}}),
    .write_mask    ({{16{pointer_field[3]}}, {16{pointer_field[2]}}, {16{pointer_field[1]}}, {16{pointer_field[0]}}})
  );

endmodule
