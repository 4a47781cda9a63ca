// Slice power sequencer
module top_power_sequencer (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       off_request,
  input  wire       switch_good,
  input  wire [7:0] slice_idle,
  input  wire       windows_idle,
  output reg  [7:0] slice_rst_n,
  output reg  [7:0] clamp_n,
  output reg        drain,
  output reg        off_ack,
  output wire       powered,
  output wire       slices_in_reset
);

  localparam [2:0] WAIT_SUPPLY = 3'd0;
  localparam [2:0] HOLD_RESET = 3'd1;
  localparam [2:0] RUN = 3'd2;
  localparam [2:0] DRAIN_GUARD = 3'd3;
  localparam [2:0] DRAIN_WAIT = 3'd4;
  localparam [2:0] CLAMP = 3'd5;
  localparam [2:0] ASSERT_RESET = 3'd6;
  localparam [2:0] OFF = 3'd7;

  wire off_request_sync;
  wire switch_good_sync;
  wire supply_ready;
  wire supply_stable;
  wire off_request_stable;

  reg [2:0] state;
  reg [3:0] count;
  reg [1:0] supply_count;
  reg [1:0] off_request_count;

  // Synchronize the board controls
  cell_sync u_off_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(off_request),
    .q(off_request_sync)
  );

  cell_sync u_switch_good_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(switch_good),
    .q(switch_good_sync)
  );

  assign supply_ready = switch_good_sync & ~off_request_sync;

  // Filter the board controls
  // Act on a level only in its fourth cycle. After a clk_reg reset both port
  // registers fall and rise together, but their synchronizers can resolve a
  // cycle apart and show a power-up condition for one cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      supply_count <= 2'd0;
      off_request_count <= 2'd0;
    end else begin
      if (!supply_ready) begin
        supply_count <= 2'd0;
      end else if (supply_count != 2'd3) begin
        supply_count <= supply_count + 2'd1;
      end
      if (!off_request_sync) begin
        off_request_count <= 2'd0;
      end else if (off_request_count != 2'd3) begin
        off_request_count <= off_request_count + 2'd1;
      end
    end
  end

  assign supply_stable = supply_ready & (supply_count == 2'd3);
  assign off_request_stable = off_request_sync & (off_request_count == 2'd3);

  // Step through the power states
  // Every slice has its own reset and clamp-enable register, loaded alike and
  // placed beside that slice's clamp bank, so neither needs a buffer tree
  // across the die. Synthesis keeps the equal copies.
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_SUPPLY;
      count <= 4'd0;
      slice_rst_n <= 8'h00;
      clamp_n <= 8'h00;
      drain <= 1'b0;
      off_ack <= 1'b1;
    end else begin
      case (state)
        WAIT_SUPPLY, OFF: begin
          if (supply_stable) begin
            state <= HOLD_RESET;
            count <= 4'd15;
          end
        end
        HOLD_RESET: begin
          // Open the clamps for the last 4 of the 16 reset cycles, so the
          // slice outputs settle at their reset values before reset ends.
          count <= count - 4'd1;
          if (count == 4'd4) begin
            clamp_n <= 8'hff;
          end
          if (count == 4'd0) begin
            state <= RUN;
            slice_rst_n <= 8'hff;
            off_ack <= 1'b0;
          end
        end
        RUN: begin
          if (off_request_stable) begin
            state <= DRAIN_GUARD;
            count <= 4'd3;
            drain <= 1'b1;
          end
        end
        DRAIN_GUARD: begin
          // Ignore idle flags that were set before the slices saw the drain
          count <= count - 4'd1;
          if (count == 4'd0) begin
            state <= DRAIN_WAIT;
          end
        end
        DRAIN_WAIT: begin
          if ((&slice_idle) & windows_idle) begin
            state <= CLAMP;
            clamp_n <= 8'h00;
          end
        end
        CLAMP: begin
          state <= ASSERT_RESET;
          slice_rst_n <= 8'h00;
        end
        default: begin
          state <= OFF;
          drain <= 1'b0;
          off_ack <= 1'b1;
        end
      endcase
    end
  end

  // Decode the status from the state
  // The slices are out of reset and unclamped in RUN and both drain states,
  // and out of reset in CLAMP too. Decoding keeps the slice copies free of
  // further loads.
  assign powered = (state == RUN) | (state == DRAIN_GUARD) | (state == DRAIN_WAIT);
  assign slices_in_reset = ~(powered | (state == CLAMP));

endmodule
