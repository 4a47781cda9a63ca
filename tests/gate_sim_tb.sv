// Power and BIST testbench of the netlists
`timescale 1ns/1ps

module gate_sim_tb;

  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h10;

  logic         clk_mp = 0;
  logic         clk_reg = 0;
  logic         rst_mp_n = 0;
  logic         rst_reg_n = 0;
  logic [7:0]   l2_valid = '0;
  logic [511:0] l2_desc = '0;
  wire  [7:0]   l2_ready;
  wire  [7:0]   ch_valid;
  wire  [511:0] ch_desc;
  logic [7:0]   ch_credit = '0;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         pwr_off_req = 0;
  logic         pwr_sw_good = 1;
  wire          pwr_off_ack;
  wire  [34:0]  scan_out;

  string test;
  bit   checking = 0;
  bit   slices_off = 0;
  int   errors = 0;
  int   cycle = 0;
  int   expected [logic [63:0]];
  int   accepted = 0;
  int   delivered = 0;

  always #0.5555 clk_mp = ~clk_mp;
  always #5 clk_reg = ~clk_reg;

  morlaix dut (
    .clk_mp(clk_mp), .clk_reg(clk_reg), .rst_mp_n(rst_mp_n), .rst_reg_n(rst_reg_n),
    .l2_valid(l2_valid), .l2_desc(l2_desc), .l2_ready(l2_ready),
    .ch_valid(ch_valid), .ch_desc(ch_desc), .ch_credit(ch_credit),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .pwr_off_req(pwr_off_req), .pwr_sw_good(pwr_sw_good), .pwr_off_ack(pwr_off_ack),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(35'h0), .scan_out(scan_out)
  );

  `include "slice_forces.svh"

  task automatic error(string message);
    $display("error: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Check the outputs for X in mid-cycle, when they are settled
  always @(negedge clk_mp) begin
    cycle++;
    if (checking) begin
      if ($isunknown(l2_ready)) error($sformatf("l2_ready %b", l2_ready));
      if ($isunknown(ch_valid)) error($sformatf("ch_valid %b", ch_valid));
      for (int c = 0; c < 8; c++)
        if (ch_valid[c] === 1'b1 && $isunknown(ch_desc[64*c +: 64]))
          error($sformatf("ch_desc[%0d] %h while valid", c, ch_desc[64*c +: 64]));
      if (slices_off && clamp_enable === 8'h00 && (l2_ready !== 8'h00 || ch_valid !== 8'h00))
        error($sformatf("l2_ready %b, ch_valid %b while off", l2_ready, ch_valid));
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      if ($isunknown(reg_ack)) error("reg_ack unknown");
      if ($isunknown(reg_rdata)) error($sformatf("reg_rdata %h", reg_rdata));
      if ($isunknown(pwr_off_ack)) error("pwr_off_ack unknown");
    end
  end

  // Record transfers, and return a credit the cycle after each request
  always @(posedge clk_mp) begin
    for (int p = 0; p < 8; p++) begin
      if (l2_valid[p] && l2_ready[p] === 1'b1) begin
        expected[l2_desc[64*p +: 64]]++;
        accepted++;
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (ch_valid[c] === 1'b1) begin
        logic [63:0] desc;
        desc = ch_desc[64*c +: 64];
        if (!expected.exists(desc) || expected[desc] == 0) error($sformatf("channel %0d: unexpected request %h", c, desc));
        else expected[desc]--;
        delivered++;
      end
    end
    ch_credit <= ch_valid & ~{8{$isunknown(ch_valid)}};
  end

  // Register access
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    @(negedge clk_reg);
    reg_req = 1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (waited >= 200) error($sformatf("no reg_ack for register %02h", addr));
    rdata = reg_rdata;
    @(negedge clk_reg);
    reg_req = 0;
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_access(0, REG_STATUS, 0, status);
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1, REG_CTRL, value, ignored);
  endtask

  // Poll STATUS until (STATUS & mask) == value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int reads,
                             input string what, output logic [31:0] status);
    for (int read = 0; read < reads; read++) begin
      read_status(status);
      if ((status & mask) === value) begin
        $display("%s: STATUS %08h", what, status);
        return;
      end
    end
    error($sformatf("%s: STATUS %08h after %0d reads", what, status, reads));
  endtask

  // Send one group of 16 requests, one row, on every port
  task automatic send_groups(input logic [15:0] tag);
    for (int line = 0; line < 16; line++) begin
      @(negedge clk_mp);
      for (int p = 0; p < 8; p++)
        l2_desc[64*p +: 64] = {1'b1, 4'hF, 3'(p), tag, 40'(line) | (40'(p) << 20) | (40'(tag) << 12)};
      l2_valid = 8'hFF;
      do @(posedge clk_mp); while (l2_ready !== 8'hFF);
    end
    @(negedge clk_mp);
    l2_valid = '0;
  endtask

  task automatic wait_delivered(input string what);
    int waited = 0;
    while (delivered < accepted && waited < 4000) begin
      @(posedge clk_mp);
      waited++;
    end
    if (delivered != accepted) error($sformatf("%s: %0d of %0d requests delivered", what, delivered, accepted));
    else $display("%s: %0d of %0d requests delivered", what, delivered, accepted);
  endtask

  // Reset both domains and wait for the slices
  task automatic start();
    logic [31:0] status;
    rst_mp_n = 0;
    rst_reg_n = 0;
    repeat (4) @(posedge clk_reg);
    rst_mp_n = 1;
    rst_reg_n = 1;
    repeat (3) @(posedge clk_reg);
    checking = 1;
    wait_status(32'h0600_0000, 32'h0600_0000, 100, "after reset", status);
  endtask

  // Power-down and power-up
  // The slice outputs are X from pwr_off_ack, the earliest moment at which
  // the board may remove VDD_SW, until the clamps open again. They are
  // released there, 4 cycles before slice reset ends, because the slice
  // registers have by then taken their reset values.
  task automatic test_power();
    logic [31:0] status;
    int waited;
    logic [63:0] held;
    send_groups(16'h0001);
    wait_delivered("before power-down");

    $display("power sim: power-down");
    pwr_off_req = 1;
    waited = 0;
    while (pwr_off_ack !== 1'b1 && waited < 2000) begin
      @(posedge clk_reg);
      waited++;
    end
    if (pwr_off_ack !== 1'b1) error("no pwr_off_ack");
    if (clamp_enable !== 8'h00) error($sformatf("clamp enables %b with pwr_off_ack", clamp_enable));
    force_slice_outputs();
    slices_off = 1;
    pwr_sw_good = 0;
    $display("power sim: slices off, outputs X");
    repeat (20) @(posedge clk_reg);
    read_status(status);
    if (status[25] !== 1'b0) error($sformatf("STATUS %08h while off", status));

    // Hold a request on port 0 across power-up
    @(negedge clk_mp);
    held = {1'b1, 4'hF, 3'd0, 16'h0bad, 40'h00_0000_0100};
    l2_desc[63:0] = held;
    l2_valid[0] = 1;
    $display("power sim: power-up with a request held on port 0");
    pwr_sw_good = 1;
    repeat (2) @(posedge clk_reg);
    pwr_off_req = 0;
    fork
      wait (clamp_enable === 8'hFF);
      repeat (4000) @(posedge clk_mp);
    join_any
    disable fork;
    if (clamp_enable !== 8'hFF) error($sformatf("clamp enables %b after power-up", clamp_enable));
    release_slice_outputs();
    slices_off = 0;
    $display("power sim: clamps open at cycle %0d", cycle);
    waited = 0;
    while (l2_ready[0] !== 1'b1 && waited < 4000) begin
      @(posedge clk_mp);
      waited++;
    end
    if (l2_ready[0] !== 1'b1) error("port 0 never ready after power-up");
    @(negedge clk_mp);
    l2_valid[0] = 0;
    $display("power sim: held request taken at cycle %0d", cycle);
    waited = 0;
    while (pwr_off_ack !== 1'b0 && waited < 5) begin
      @(posedge clk_reg);
      waited++;
    end
    if (pwr_off_ack !== 1'b0) error("pwr_off_ack still high 5 clk_reg cycles after l2_ready");

    // Traffic resumes
    send_groups(16'h0002);
    wait_delivered("after power-up");
    if (expected[held] !== 0) error($sformatf("held request delivered %0d times too few", expected[held]));
  endtask

  // Memory BIST from the register port
  task automatic test_bist(input bit fault);
    logic [31:0] status;
    write_ctrl(32'h1);
    wait_status(32'h0000_00FF, 32'h0000_00FF, 200, "bist sim: drained", status);
    write_ctrl(32'h3);
    $display("bist sim: BIST started");
    wait_status(32'h0000_FF00, 32'h0000_FF00, 5000, "bist sim: done", status);
    $display("bist sim: bist_done %02h, bist_fail %02h", status[15:8], status[23:16]);
    if (!fault && status[23:16] !== 8'h00) error($sformatf("bist_fail %02h", status[23:16]));
    if (fault && status[23:16] !== 8'hFF) error($sformatf("bist_fail %02h with a stuck bit planted in every SRAM", status[23:16]));
    write_ctrl(32'h1);
    write_ctrl(32'h0);
    read_status(status);
    if (status[23:8] !== 16'h0000) error($sformatf("STATUS %08h after bist_start cleared", status));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "power";
    $display("%s sim: reset", test);
    start();
    case (test)
      "power": test_power();
      "bist": test_bist(0);
      "bist_fault": test_bist(1);
      default: error($sformatf("unknown test %s", test));
    endcase
    if (errors == 0 && cycle > 0) $display("%s sim: PASS, %0d cycles", test, cycle);
    else $display("%s sim: FAIL, %0d errors", test, errors);
    $finish;
  end

  initial begin
    #2_000_000;
    error("time limit of 2 ms");
    $display("%s sim: FAIL, time limit", test);
    $finish;
  end

endmodule
