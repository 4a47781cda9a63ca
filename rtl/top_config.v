// Configuration, clk_mp side
module top_config (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         send_req,
  input  wire [141:0] send_data,
  output reg          send_ack,
  input  wire         load_req,
  output reg          load_ack,
  output reg  [141:0] target,
  output reg          need_config,
  input  wire [7:0]   slice_idle,
  input  wire [7:0]   slice_bist_done,
  input  wire [7:0]   slice_bist_fail,
  input  wire         windows_idle,
  input  wire         slices_in_reset,
  input  wire         power_drain,
  input  wire         powered,
  output wire [9:0]   cfg_age_stream,
  output wire [9:0]   cfg_age_random,
  output wire [4:0]   cfg_batch_max,
  output reg          cfg_drain,
  output wire         bist_start,
  output reg  [107:0] masks,
  output reg          credit_load,
  output wire [6:0]   credit_value,
  output reg  [26:0]  status
);

  localparam [107:0] DEFAULT_MASKS = {36'h000000444, 36'h000000222, 36'h000000111};
  localparam [141:0] DEFAULT_CONFIG = {DEFAULT_MASKS, 7'd32, 5'd16, 10'd64, 10'd256, 1'b0, 1'b0};

  localparam [1:0] MASK_IDLE = 2'd0;
  localparam [1:0] MASK_GUARD = 2'd1;
  localparam [1:0] MASK_WAIT = 2'd2;

  wire         send_req_sync;
  wire         load_req_sync;
  wire         capture;
  wire         safe;
  wire         load_masks;
  wire [107:0] masks_next;

  reg          configured;
  reg          pending;
  reg  [1:0]   mask_state;
  reg  [1:0]   guard_count;

  // Synchronize the handshake requests
  cell_sync u_send_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(send_req),
    .q(send_req_sync)
  );

  cell_sync u_load_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(load_req),
    .q(load_req_sync)
  );

  // Take a sent configuration
  assign capture = send_req_sync & ~send_ack;

  always @(posedge clk) begin
    if (!rst_n) begin
      send_ack <= 1'b0;
      target <= DEFAULT_CONFIG;
      configured <= 1'b0;
      need_config <= 1'b1;
      credit_load <= 1'b0;
    end else begin
      send_ack <= send_req_sync;
      if (capture) begin
        target <= send_data;
        configured <= 1'b1;
        need_config <= 1'b0;
      end
      credit_load <= capture & ~configured;
    end
  end

  // Answer a load-back only with a configuration to give
  always @(posedge clk) begin
    if (!rst_n) begin
      load_ack <= 1'b0;
    end else begin
      load_ack <= load_req_sync & configured;
    end
  end

  // Change masks at a safe point
  assign safe = windows_idle & (slices_in_reset | (&slice_idle));
  assign load_masks = pending & safe & ((mask_state == MASK_WAIT) | ((mask_state == MASK_IDLE) & slices_in_reset));
  assign masks_next = load_masks ? target[141:34] : masks;

  always @(posedge clk) begin
    if (!rst_n) begin
      masks <= DEFAULT_MASKS;
      pending <= 1'b0;
    end else begin
      masks <= masks_next;
      if (capture) begin
        pending <= (send_data[141:34] != masks_next);
      end else if (load_masks) begin
        pending <= 1'b0;
      end
    end
  end

  // Hold the slices drained before trusting their idle flags
  always @(posedge clk) begin
    if (!rst_n) begin
      mask_state <= MASK_IDLE;
      guard_count <= 2'd0;
    end else begin
      case (mask_state)
        MASK_IDLE: begin
          if (pending & ~load_masks) begin
            mask_state <= MASK_GUARD;
            guard_count <= 2'd3;
          end
        end
        MASK_GUARD: begin
          if (!pending) begin
            mask_state <= MASK_IDLE;
          end else if (guard_count == 2'd0) begin
            mask_state <= MASK_WAIT;
          end else begin
            guard_count <= guard_count - 2'd1;
          end
        end
        default: begin
          if (!pending | load_masks) begin
            mask_state <= MASK_IDLE;
          end
        end
      endcase
    end
  end

  // Drive the slice configuration
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_drain <= 1'b1;
    end else begin
      cfg_drain <= target[0] | pending | (mask_state != MASK_IDLE) | power_drain | ~configured;
    end
  end

  assign bist_start = target[1];
  assign cfg_age_stream = target[11:2];
  assign cfg_age_random = target[21:12];
  assign cfg_batch_max = target[26:22];
  assign credit_value = target[33:27];

  // Register the status before it crosses
  always @(posedge clk) begin
    if (!rst_n) begin
      status <= 27'd0;
    end else begin
      status <= {configured, powered, ~pending, slice_bist_fail, slice_bist_done, slice_idle};
    end
  end

`ifndef SYNTHESIS
  // Check the mask change
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_masks & ~slices_in_reset & ~cfg_drain))
        else $error("config: masks loaded while the slices were not drained");
      assert (!(load_masks & ~windows_idle))
        else $error("config: masks loaded while a window was open");
    end
  end
`endif

endmodule
