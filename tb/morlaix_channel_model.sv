// Channel controller model

`timescale 1ns/1ps

module morlaix_channel_model (
  input  logic       clk_mp,
  input  logic       rst_mp_n,
  input  longint     cycle,
  input  logic [7:0] ch_valid,
  output logic [7:0] ch_credit
);

  // Settings, changed by the testbench
  int  latency = 3;
  int  throttle_pct = 0;
  int  slow_pct[8] = '{default: 0};
  int  stall_pct = 0;
  bit  frozen = 1'b0;
  bit  frozen_channel[8] = '{default: 1'b0};
  int  limit = 32;
  int unsigned random_state = 32'h1234_5678;

  longint due[8][$];
  int     received[8] = '{default: 0};
  int     returned[8] = '{default: 0};
  int     returned_at[8][16];
  int     stall_left[8] = '{default: 0};
  int     max_held[8] = '{default: 0};
  int     errors = 0;

  // A batch is granted five cycles before its first request arrives, so
  // credits returned later than that could not have paid for it. Look back
  // four cycles to keep one cycle of margin on the credit input register.
  localparam int LOOK_BACK = 4;

  initial begin
    ch_credit = 8'h0;
    for (int c = 0; c < 8; c++)
      for (int i = 0; i < 16; i++) returned_at[c][i] = 0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int held(int c);
    return received[c] - returned[c];
  endfunction

  function automatic int total_held();
    int sum = 0;
    for (int c = 0; c < 8; c++) sum += held(c);
    return sum;
  endfunction

  task automatic clear_counts();
    for (int c = 0; c < 8; c++) begin
      received[c] = 0;
      returned[c] = 0;
      max_held[c] = 0;
      due[c].delete();
      for (int i = 0; i < 16; i++) returned_at[c][i] = 0;
    end
  endtask

  // Note a reset pulse that falls between two edges
  bit reset_pulse = 1'b0;

  always @(negedge rst_mp_n) reset_pulse = 1'b1;

  always @(negedge clk_mp) begin
    int paid;
    bit give;

    if (!rst_mp_n || reset_pulse) begin
      reset_pulse = 1'b0;
      ch_credit <= 8'h0;
      clear_counts();
    end else begin
      for (int c = 0; c < 8; c++) begin

        // Take a request and check that it had room
        if (ch_valid[c]) begin
          received[c]++;
          due[c].push_back(cycle + latency);
          paid = (cycle >= LOOK_BACK) ? returned_at[c][(cycle - LOOK_BACK) % 16] : 0;
          if (received[c] - paid > limit) begin
            errors++;
            if (errors <= 20)
              $display("error: cycle %0d: channel %0d holds %0d requests beyond the credits returned, limit %0d",
                       cycle, c, received[c] - paid, limit);
          end
          if (held(c) > max_held[c]) max_held[c] = held(c);
        end

        // Return one credit when due, unless throttled
        if (stall_left[c] > 0) stall_left[c]--;
        else if (stall_pct > 0 && (next_random() % 1000) < stall_pct) stall_left[c] = 10 + next_random() % 60;
        give = due[c].size() > 0 && due[c][0] <= cycle && !frozen && !frozen_channel[c] && stall_left[c] == 0 &&
               (throttle_pct == 0 || (next_random() % 100) >= throttle_pct) &&
               (slow_pct[c] == 0 || (next_random() % 100) >= slow_pct[c]);
        if (give) begin
          void'(due[c].pop_front());
          returned[c]++;
        end
        ch_credit[c] <= give;
        returned_at[c][cycle % 16] = returned[c];
      end
    end
  end

endmodule
