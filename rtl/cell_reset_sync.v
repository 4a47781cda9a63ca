// Reset synchronizer
module cell_reset_sync (
  input  wire clk,
  input  wire rst_pin_n,
  input  wire scan_mode,
  output wire rst_n
);

  wire first_qn;
  wire second_qn;

  // Clear the first stage and set the second, so that the second stage's
  // inverted output is the active-low reset without an extra inverter.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_pin_n),
    .SETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(rst_pin_n),
    .QN(second_qn)
  );

  // Bypass in scan test
  assign rst_n = scan_mode ? rst_pin_n : second_qn;

endmodule
