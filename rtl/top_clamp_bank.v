// Slice output clamps
module top_clamp_bank (
  input  wire        enable,
  input  wire        bat_req,
  input  wire [6:0]  bat_id,
  input  wire [35:0] bat_key,
  input  wire [4:0]  bat_len,
  input  wire        dsc_valid,
  input  wire [63:0] dsc_data,
  input  wire        bist_done,
  input  wire        bist_fail,
  input  wire        sts_idle,
  input  wire [3:0]  scan_out,
  output wire        bat_req_clamped,
  output wire [6:0]  bat_id_clamped,
  output wire [35:0] bat_key_clamped,
  output wire [4:0]  bat_len_clamped,
  output wire        dsc_valid_clamped,
  output wire [63:0] dsc_data_clamped,
  output wire        bist_done_clamped,
  output wire        bist_fail_clamped,
  output wire        sts_idle_clamped,
  output wire [3:0]  scan_out_clamped
);

  localparam WIDTH = 121;

  wire [WIDTH-1:0] raw;
  wire [WIDTH-1:0] clamped;

  // Gather the slice outputs
  assign raw = {scan_out, sts_idle, bist_fail, bist_done, dsc_data, dsc_valid, bat_len, bat_key, bat_id, bat_req};

  // Clamp every bit
  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_clamp
      cell_clamp u_clamp (
        .data(raw[i]),
        .enable(enable),
        .clamped(clamped[i])
      );
    end
  endgenerate

  // Split them again
  assign bat_req_clamped = clamped[0];
  assign bat_id_clamped = clamped[7:1];
  assign bat_key_clamped = clamped[43:8];
  assign bat_len_clamped = clamped[48:44];
  assign dsc_valid_clamped = clamped[49];
  assign dsc_data_clamped = clamped[113:50];
  assign bist_done_clamped = clamped[114];
  assign bist_fail_clamped = clamped[115];
  assign sts_idle_clamped = clamped[116];
  assign scan_out_clamped = clamped[120:117];

endmodule
