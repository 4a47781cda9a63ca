// Scan shift testbench
`timescale 1ns/1ps

module scan_sim_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 35;
  localparam int MARGIN = 100;

  logic clk_mp = 0;
  logic clk_reg = 0;
  logic [34:0] scan_in = '0;
  wire  [34:0] scan_out;
  logic [CHAINS-1:0] history [0:MAX_LENGTH + MARGIN];
  int   compared [CHAINS];
  int   errors [CHAINS];
  int   failures = 0;

  // Shift clocks, both at 10 ns
  always #5 clk_mp = ~clk_mp;
  always #5 clk_reg = ~clk_reg;

  morlaix dut (
    .clk_mp(clk_mp), .clk_reg(clk_reg), .rst_mp_n(1'b1), .rst_reg_n(1'b1),
    .l2_valid(8'h00), .l2_desc(512'h0), .l2_ready(),
    .ch_valid(), .ch_desc(), .ch_credit(8'h00),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(8'h00), .reg_wdata(32'h0),
    .reg_ack(), .reg_rdata(),
    .pwr_off_req(1'b0), .pwr_sw_good(1'b1), .pwr_off_ack(),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Shift a random pattern into every chain and compare what leaves
  initial begin
    int cycle;
    logic [CHAINS-1:0] expected;
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      errors[chain] = 0;
    end
    $display("scan sim: shifting %0d cycles through %0d chains", MAX_LENGTH + MARGIN, CHAINS);
    for (cycle = 1; cycle <= MAX_LENGTH + MARGIN; cycle++) begin
      @(negedge clk_mp);
      for (int chain = 0; chain < CHAINS; chain++) bits[chain] = $urandom_range(0, 1);
      history[cycle] = bits;
      scan_in = bits;
      @(posedge clk_mp);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected[chain] = history[cycle - CHAIN_LENGTH[chain] + 1][chain] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected[chain]) begin
            if (errors[chain] < 3)
              $display("error: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected[chain]);
            errors[chain]++;
          end
        end
      end
      if (cycle % 500 == 0) $display("scan sim: cycle %0d", cycle);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %4d, %s, %4d bits compared, %0d wrong", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "inverting" : "not inverting",
               compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < MARGIN) failures++;
    end
    if (failures == 0) $display("scan sim: PASS, %0d chains", CHAINS);
    else $display("scan sim: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
