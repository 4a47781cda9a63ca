// Stream detector testbench at the top level

`timescale 1ns/1ps

module morlaix_stream_tb;

  import morlaix_ref_pkg::*;

  localparam int RANDOM_LIMIT = 80;
  localparam int STREAM_LIMIT = 240;

  // Start the ports this many cycles apart, so that no two lone groups are
  // released close enough to meet on a channel
  localparam int PORT_GAP = 12;

  real         period_mp = 1.111;
  real         period_reg = 10.0;
  real         watchdog_ns = 20000.0;
  int          seed = 1;
  int unsigned random_state = 32'h9e37_79b9;
  longint      cycle = 0;
  int          errors = 0;

  // Ports of the block
  logic         clk_mp = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_mp_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [7:0]   l2_valid = 8'h00;
  logic [511:0] l2_desc = '0;
  wire  [7:0]   l2_ready;
  wire  [7:0]   ch_valid;
  wire  [511:0] ch_desc;
  wire  [7:0]   ch_credit;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 8'h00;
  logic [31:0]  reg_wdata = 32'h0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         pwr_off_req = 1'b0;
  logic         pwr_sw_good = 1'b1;
  wire          pwr_off_ack;
  wire  [34:0]  scan_out;

  morlaix dut (
    .clk_mp      (clk_mp),
    .clk_reg     (clk_reg),
    .rst_mp_n    (rst_mp_n),
    .rst_reg_n   (rst_reg_n),
    .l2_valid    (l2_valid),
    .l2_desc     (l2_desc),
    .l2_ready    (l2_ready),
    .ch_valid    (ch_valid),
    .ch_desc     (ch_desc),
    .ch_credit   (ch_credit),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .pwr_off_req (pwr_off_req),
    .pwr_sw_good (pwr_sw_good),
    .pwr_off_ack (pwr_off_ack),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (35'd0),
    .scan_out    (scan_out)
  );

  task automatic fail(string message);
    errors++;
    $display("error: cycle %0d: %s", cycle, message);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Clocks
  real mp_low = 0.555;
  real mp_high = 0.556;

  initial begin
    void'($value$plusargs("period_ns=%f", period_mp));
    mp_low = $floor(period_mp * 500.0) / 1000.0;
    mp_high = period_mp - mp_low;
    forever begin
      #(mp_low) clk_mp = 1'b1;
      #(mp_high) clk_mp = 1'b0;
    end
  end

  initial begin
    #(3.7);
    forever begin
      #(period_reg / 2.0) clk_reg = 1'b1;
      #(period_reg / 2.0) clk_reg = 1'b0;
    end
  end

  always @(posedge clk_mp) cycle <= cycle + 1;

  // Channel controllers of the main testbench, which also check room
  morlaix_channel_model channels (
    .clk_mp    (clk_mp),
    .rst_mp_n  (rst_mp_n),
    .cycle     (cycle),
    .ch_valid  (ch_valid),
    .ch_credit (ch_credit)
  );

  // Ports and departures, on the falling edge of clk_mp. A transfer seen in
  // mid-cycle completes at the next rising edge, so both ends count that
  // edge, as cycle + 1.
  logic [63:0] port_queue[8][$];
  bit          taking[8] = '{default: 1'b0};
  longint      taken_at[logic [63:0]];
  longint      left_at[logic [63:0]];

  always @(negedge clk_mp) begin
    // Note each request on a channel
    for (int c = 0; c < 8; c++) begin
      if (ch_valid[c] === 1'b1) note_departure(c, ch_desc[64*c +: 64]);
    end

    // Drive each L2 port from its queue
    for (int p = 0; p < 8; p++) begin
      if (taking[p]) void'(port_queue[p].pop_front());
      taking[p] = 1'b0;
      if (port_queue[p].size() != 0) begin
        l2_valid[p] = 1'b1;
        l2_desc[64*p +: 64] = port_queue[p][0];
      end else begin
        l2_valid[p] = 1'b0;
        l2_desc[64*p +: 64] = 64'd0;
      end
      if (l2_valid[p] && l2_ready[p] === 1'b1) begin
        taking[p] = 1'b1;
        taken_at[port_queue[p][0]] = cycle + 1;
      end
    end
  end

  task automatic note_departure(int channel, logic [63:0] desc);
    if (!taken_at.exists(desc))
      fail($sformatf("channel %0d carries %016h, which no port took", channel, desc));
    else if (left_at.exists(desc))
      fail($sformatf("channel %0d carries %016h again, first sent in cycle %0d", channel, desc, left_at[desc]));
    else
      left_at[desc] = cycle + 1;
  endtask

  // Register master, driven on the falling edge of clk_reg
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;

    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    rdata = reg_rdata;
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) fail($sformatf("register %02h: no reg_ack after %0d clk_reg cycles", addr, waited));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_mp);
  endtask

  // Open the block and set the age limits
  task automatic start_block();
    logic [31:0] data;
    logic [31:0] age;
    int waited = 0;

    #(20.3) rst_mp_n = 1'b1;
    #(14.1) rst_reg_n = 1'b1;
    while (l2_ready !== 8'hFF && waited < 2000) begin
      @(negedge clk_mp);
      waited++;
    end
    if (l2_ready !== 8'hFF) fail($sformatf("l2_ready %b, not all open %0d cycles after reset", l2_ready, waited));
    $display("test: ports open at cycle %0d", cycle);

    reg_access(1'b0, REG_ID, 32'h0, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));

    age = {6'd0, 10'(RANDOM_LIMIT), 6'd0, 10'(STREAM_LIMIT)};
    reg_access(1'b1, REG_AGE, age, data);
    reg_access(1'b0, REG_AGE, 32'h0, data);
    if (data !== age) fail($sformatf("AGE reads %08h, expected %08h", data, age));
    $display("test: AGE stream %0d, random %0d", STREAM_LIMIT, RANDOM_LIMIT);
    wait_cycles(16);
  endtask

  // Check one request against the window of its age limit
  task automatic check_request(string name, logic [63:0] desc, string kind, int limit);
    longint latency;

    if (!taken_at.exists(desc)) begin
      fail($sformatf("%s: %s group, line %010h, never taken by its port", name, kind, desc[39:0]));
      return;
    end
    if (!left_at.exists(desc)) begin
      fail($sformatf("%s: %s group, line %010h, taken in cycle %0d, never left", name, kind, desc[39:0],
                     taken_at[desc]));
      return;
    end
    latency = left_at[desc] - taken_at[desc];
    $display("test: %s: %s group, line %010h, left after %0d cycles", name, kind, desc[39:0], latency);
    if (latency < limit + 8 || latency > limit + 12)
      fail($sformatf("%s: %s group, line %010h, left after %0d cycles, expected %0d to %0d", name, kind,
                     desc[39:0], latency, limit + 8, limit + 12));
  endtask

  // Send a line and the next one on every port, then check both. The first
  // line ends its row, so the next one has a key of its own and opens a
  // second group, which continues the stream.
  task automatic run_case(int number, string name, logic [39:0] lines[8]);
    logic [63:0] first[8];
    logic [63:0] second[8];
    int waited = 0;
    int left;

    $display("test: case %s", name);
    for (int p = 0; p < 8; p++) begin
      first[p] = {1'b1, 4'hF, 19'(p * 16 + number * 2), lines[p]};
      second[p] = {1'b0, 4'h6, 19'(p * 16 + number * 2 + 1), lines[p] + 40'd1};
      port_queue[p].push_back(first[p]);
      port_queue[p].push_back(second[p]);
      wait_cycles(PORT_GAP);
    end

    // Wait for all sixteen, then a little longer for any repeat
    do begin
      wait_cycles(1);
      waited++;
      left = 0;
      for (int p = 0; p < 8; p++) left += int'(left_at.exists(first[p])) + int'(left_at.exists(second[p]));
    end while (left < 16 && waited < STREAM_LIMIT + 200);
    wait_cycles(20);

    for (int p = 0; p < 8; p++) begin
      check_request($sformatf("case %s, port %0d", name, p), first[p], "random", RANDOM_LIMIT);
      check_request($sformatf("case %s, port %0d", name, p), second[p], "stream", STREAM_LIMIT);
    end
  endtask

  initial begin
    logic [39:0] lines[8];

    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 1);
    $display("test: stream detector, seed %0d, clk_mp period %0.3f ns", seed, period_mp);

    fork
      begin
        #(watchdog_ns);
        $display("error: watchdog expired at cycle %0d", cycle);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Return each credit in the cycle after its request
    channels.latency = 1;
    start_block();

    // Last line of a row with address bit 39 set
    for (int p = 0; p < 8; p++) lines[p] = {1'b1, 31'(next_random()), 4'(p), 4'hF};
    run_case(0, "bit 39 set", lines);

    // Carry into bit 39
    for (int p = 0; p < 8; p++) lines[p] = 40'h7F_FFFF_FFFF;
    run_case(1, "carry into bit 39", lines);

    // Bit 39 clear, the normal case
    for (int p = 0; p < 8; p++) lines[p] = {1'b0, 31'(next_random()), 4'(p + 7), 4'hF};
    run_case(2, "bit 39 clear", lines);

    if (taken_at.num() != 48 || left_at.num() != 48)
      fail($sformatf("%0d requests taken and %0d sent, expected 48 of each", taken_at.num(), left_at.num()));
    errors += channels.errors;
    $display("test: %0d errors at cycle %0d", errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
