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

  // Settle bist_fail around bist_done
  // Each status bit crosses through its own synchronizer, so a read can mix
  // two edges. bist_done therefore rises only once bist_fail has held its
  // final value for two cycles, and bist_fail holds while bist_done is high
  // and for two cycles after it falls.
  reg  [7:0] done_fell;
  reg  [7:0] fail_taken;
  reg  [7:0] fail_settled;

  wire [7:0] status_done = status[15:8];
  wire [7:0] status_fail = status[23:16];
  wire [7:0] fail_hold = status_done | done_fell;
  wire [7:0] fail_next = (fail_hold & status_fail) | (~fail_hold & slice_bist_fail);
  wire [7:0] fail_steady = ~(slice_bist_fail ^ status_fail);
  wire [7:0] done_next = slice_bist_done & (status_done | (fail_settled & fail_steady));

  always @(posedge clk) begin
    if (!rst_n) begin
      done_fell <= status_done;
      fail_taken <= 8'd0;
      fail_settled <= 8'd0;
    end else begin
      done_fell <= status_done;
      fail_taken <= slice_bist_done & ~fail_hold;
      fail_settled <= fail_taken & slice_bist_done & ~fail_hold & fail_steady;
    end
  end

  // Raise configured two cycles after the capture
  // A capture after a clk_mp reset can set pending on the same edge, so
  // masks_active must have crossed before configured says it applies.
  reg [1:0] configured_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      configured_seen <= 2'd0;
    end else begin
      configured_seen <= {configured_seen[0], configured};
    end
  end

  // Register the status before it crosses
  // A clk_mp reset clears bist_done at once but holds bist_fail for the same
  // two cycles, because the clk_reg side may read STATUS during the reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      status <= {3'd0, status_fail & fail_hold, 16'd0};
    end else begin
      status <= {configured_seen[1], powered, ~pending, fail_next, done_next, slice_idle};
    end
  end

`ifndef SYNTHESIS
  // Hold the checks until reset has been seen
  // Gate-level runs start from random register states, so a check must not
  // judge the cycles before the reset has acted.
  reg reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the mask change
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_masks & ~slices_in_reset & ~cfg_drain))
        else $error("config: masks loaded while the slices were not drained");
      assert (!(load_masks & ~windows_idle))
        else $error("config: masks loaded while a window was open");
    end
  end

  // Check bist_fail around bist_done in the crossing register
  reg [7:0] done_last;
  reg [7:0] done_before_last;
  reg [7:0] fail_last;
  reg [7:0] fail_before_last;

  // Keep the history through resets too, and judge from the end of the
  // first reset on, since STATUS may be read while a later one is asserted.
  reg checking;

  initial begin
    checking = 1'b0;
  end

  always @(posedge clk) begin
    checking <= checking | (rst_n & reset_seen);
    done_last <= status_done;
    done_before_last <= done_last;
    fail_last <= status_fail;
    fail_before_last <= fail_last;
  end

  wire [7:0] fail_changed = status_fail ^ fail_last;
  wire [7:0] fail_changed_last = fail_last ^ fail_before_last;

  always @(posedge clk) begin
    if (checking) begin
      assert ((fail_changed & (status_done | done_last | done_before_last)) == 8'd0)
        else $error("config: bist_fail of slices %b changed while bist_done was high or in the two cycles after it fell", fail_changed & (status_done | done_last | done_before_last));
      assert ((status_done & ~done_last & fail_changed_last) == 8'd0)
        else $error("config: bist_done of slices %b rose one cycle after bist_fail changed", status_done & ~done_last & fail_changed_last);
    end
  end
`endif

endmodule
