// Morlaix request slice

module morlaix_slice #(
  parameter OPEN_ROWS = 3
) (
  input         clk_mp,
  input         rst_n,
  input         l2_valid,
  input  [63:0] l2_desc,
  output        l2_ready,
  output        bat_req,
  output [6:0]  bat_id,
  output [35:0] bat_key,
  output [4:0]  bat_len,
  input         bat_grant,
  input  [6:0]  bat_grant_id,
  input         bat_refuse,
  output        dsc_valid,
  output [63:0] dsc_data,
  input  [9:0]  cfg_age_stream,
  input  [9:0]  cfg_age_random,
  input  [4:0]  cfg_batch_max,
  input         cfg_drain,
  input         bist_start,
  output        bist_done,
  output        bist_fail,
  output        sts_idle,
  input         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input         scan_mode,
  input  [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [3:0]  scan_out
);

  localparam ENTRIES = 16 * OPEN_ROWS;

  wire [9:0]         age_stream;
  wire [9:0]         age_random;
  wire [4:0]         batch_max;
  wire               drain;
  wire               port_closed;
  wire               intake_empty;
  wire               table_empty;
  wire               store_bist_start;
  wire               bist_active;

  wire               lookup_valid;
  wire [39:0]        lookup_address;
  wire               lookup_stream;
  wire               i1_valid;
  wire [35:0]        i1_key;
  wire               i1_stream;
  wire               i1_indexed;
  wire [8:0]         i1_index;
  wire               place;
  wire               link;
  wire [8:0]         link_tail;

  wire               alloc_valid;
  wire [8:0]         alloc_index;
  wire               alloc_take;
  wire [9:0]         free_count;
  wire               app_valid;
  wire [8:0]         app_index;
  wire [63:0]        app_desc;
  wire               app_link;
  wire [8:0]         app_tail;
  wire               walk_busy;
  wire [8:0]         walk_head;
  wire [4:0]         walk_len;

  wire [ENTRIES-1:0] candidate;
  wire               offer_valid;
  wire [6:0]         offer_entry;
  wire [35:0]        offer_key;
  wire [4:0]         offer_len;
  wire               grant_valid;
  wire [6:0]         grant_entry;
  wire               refuse_valid;
  wire [6:0]         refuse_entry;

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Configuration and status
  slice_config u_config (
    .clk              (clk_mp),
    .rst_n            (rst_n),
    .cfg_age_stream   (cfg_age_stream),
    .cfg_age_random   (cfg_age_random),
    .cfg_batch_max    (cfg_batch_max),
    .cfg_drain        (cfg_drain),
    .bist_start       (bist_start),
    .age_stream       (age_stream),
    .age_random       (age_random),
    .batch_max        (batch_max),
    .drain            (drain),
    .port_closed      (port_closed),
    .l2_ready         (l2_ready),
    .intake_empty     (intake_empty),
    .table_empty      (table_empty),
    .walk_busy        (walk_busy),
    .bist_active      (bist_active),
    .store_bist_start (store_bist_start),
    .sts_idle         (sts_idle)
  );

  // Intake, skid buffer and stage I2
  slice_intake u_intake (
    .clk            (clk_mp),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .l2_valid       (l2_valid),
    .l2_desc        (l2_desc),
    .l2_ready       (l2_ready),
    .port_closed    (port_closed),
    .free_count     (free_count),
    .lookup_valid   (lookup_valid),
    .lookup_address (lookup_address),
    .lookup_stream  (lookup_stream),
    .i1_valid       (i1_valid),
    .i1_key         (i1_key),
    .i1_stream      (i1_stream),
    .i1_indexed     (i1_indexed),
    .i1_index       (i1_index),
    .place          (place),
    .alloc_valid    (alloc_valid),
    .alloc_index    (alloc_index),
    .alloc_take     (alloc_take),
    .link           (link),
    .link_tail      (link_tail),
    .app_valid      (app_valid),
    .app_index      (app_index),
    .app_desc       (app_desc),
    .app_link       (app_link),
    .app_tail       (app_tail),
    .empty          (intake_empty)
  );

  // Stream detector
  slice_stream_detector u_stream_detector (
    .clk            (clk_mp),
    .rst_n          (rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_address (lookup_address),
    .stream         (lookup_stream)
  );

  // Group table and stage I1
  slice_group_table #(
    .OPEN_ROWS (OPEN_ROWS)
  ) u_group_table (
    .clk          (clk_mp),
    .rst_n        (rst_n),
    .batch_max    (batch_max),
    .age_stream   (age_stream),
    .age_random   (age_random),
    .drain        (drain),
    .i1_valid     (i1_valid),
    .i1_key       (i1_key),
    .i1_stream    (i1_stream),
    .i1_indexed   (i1_indexed),
    .i1_index     (i1_index),
    .place        (place),
    .link         (link),
    .link_tail    (link_tail),
    .candidate    (candidate),
    .offer_valid  (offer_valid),
    .offer_entry  (offer_entry),
    .offer_key    (offer_key),
    .offer_len    (offer_len),
    .refuse_valid (refuse_valid),
    .refuse_entry (refuse_entry),
    .grant_valid  (grant_valid),
    .grant_entry  (grant_entry),
    .grant_head   (walk_head),
    .grant_len    (walk_len),
    .empty        (table_empty)
  );

  // Batch scheduler
  slice_scheduler #(
    .OPEN_ROWS (OPEN_ROWS)
  ) u_scheduler (
    .clk          (clk_mp),
    .rst_n        (rst_n),
    .candidate    (candidate),
    .offer_valid  (offer_valid),
    .offer_entry  (offer_entry),
    .offer_key    (offer_key),
    .offer_len    (offer_len),
    .bat_req      (bat_req),
    .bat_id       (bat_id),
    .bat_key      (bat_key),
    .bat_len      (bat_len),
    .bat_grant    (bat_grant),
    .bat_grant_id (bat_grant_id),
    .bat_refuse   (bat_refuse),
    .grant_valid  (grant_valid),
    .grant_entry  (grant_entry),
    .refuse_valid (refuse_valid),
    .refuse_entry (refuse_entry)
  );

  // Descriptor store
  slice_store u_store (
    .clk         (clk_mp),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .alloc_valid (alloc_valid),
    .alloc_index (alloc_index),
    .alloc_take  (alloc_take),
    .free_count  (free_count),
    .app_valid   (app_valid),
    .app_index   (app_index),
    .app_desc    (app_desc),
    .app_link    (app_link),
    .app_tail    (app_tail),
    .walk_start  (grant_valid),
    .walk_head   (walk_head),
    .walk_len    (walk_len),
    .dsc_valid   (dsc_valid),
    .dsc_data    (dsc_data),
    .walk_busy   (walk_busy),
    .bist_start  (store_bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_active (bist_active)
  );

`ifndef SYNTHESIS
  // Hold the checks until reset has been seen
  // Gate-level runs start from random register states, so a check must not
  // judge the cycles before the slice's reset has acted.
  reg reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk_mp) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the walk windows
  // A walk of length L started in cycle n reads in cycles n to n+L-1, and
  // the top's slice window puts the next start in n+L or later.
  reg [4:0] reads_left;

  always @(posedge clk_mp) begin
    if (!rst_n) begin
      reads_left <= 5'd0;
    end else if (grant_valid) begin
      reads_left <= walk_len - 5'd1;
    end else if (reads_left != 5'd0) begin
      reads_left <= reads_left - 5'd1;
    end
  end

  always @(posedge clk_mp) begin
    if (rst_n && reset_seen) begin
      assert (!(grant_valid && reads_left != 5'd0)) else $error("walk_start with %0d reads of the previous walk left", reads_left);
    end
  end
`endif

endmodule
