// Morlaix top-level testbench

`timescale 1ns/1ps

module morlaix_tb;
  import morlaix_ref_pkg::*;

  // Run settings
  string       test_name = "workload";
  int          seed = 1;
  real         period_mp = 1.111;
  real         period_reg = 10.0;
  real         watchdog_ns = 60000.0 + 3.0 * AGE_SLACK_ANY;
  int unsigned random_state = 32'h9e37_79b9;

  // Keep the bounds of the check loops in variables. The simulator unrolls
  // a loop with constant bounds and copies every task called in it, which
  // made the testbench too large to compile in reasonable time.
  int port_count = 8;
  int bank_count = 16;

  // Clocks and resets
  logic clk_mp = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_mp_n = 1'b0;
  logic rst_reg_n = 1'b0;
  longint cycle = 0;

  // DUT ports
  logic [7:0]   l2_valid = 8'h0;
  logic [511:0] l2_desc = '0;
  wire  [7:0]   l2_ready;
  wire  [7:0]   ch_valid;
  wire  [511:0] ch_desc;
  wire  [7:0]   ch_credit;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 8'h0;
  logic [31:0]  reg_wdata = 32'h0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         pwr_off_req = 1'b0;
  logic         pwr_sw_good = 1'b1;
  wire          pwr_off_ack;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [34:0]  scan_in = 35'd0;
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  morlaix_scoreboard sb (
    .clk_mp   (clk_mp),
    .rst_mp_n (rst_mp_n),
    .cycle    (cycle),
    .l2_ready (l2_ready),
    .l2_valid (l2_valid),
    .ch_valid (ch_valid),
    .ch_desc  (ch_desc)
  );

  morlaix_channel_model channels (
    .clk_mp    (clk_mp),
    .rst_mp_n  (rst_mp_n),
    .cycle     (cycle),
    .ch_valid  (ch_valid),
    .ch_credit (ch_credit)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("error: %0t ns, cycle %0d: %s", $realtime, cycle, message);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int bound);
    return int'(next_random() % bound);
  endfunction

  // Generate the clocks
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
    #(2.3);
    forever begin
      #(period_reg / 2.0) clk_reg = 1'b1;
      #(period_reg / 2.0) clk_reg = 1'b0;
    end
  end

  always @(posedge clk_mp) cycle <= cycle + 1;

  // L2 port drivers

  localparam int MODE_IDLE = 0;
  localparam int MODE_STREAM = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_QUEUE = 3;
  localparam int MODE_FIVE = 4;
  localparam int MODE_SCATTER = 5;

  int          port_mode[8] = '{default: MODE_IDLE};
  int          valid_pct[8] = '{default: 100};
  int          drop_pct[8] = '{default: 0};
  logic [39:0] stream_base[8] = '{default: 40'd0};
  longint      stream_count[8] = '{default: 0};
  logic [63:0] port_queue[8][$];
  bit          presenting[8] = '{default: 1'b0};
  logic [63:0] presented[8] = '{default: 64'd0};
  logic [15:0] next_seq[8] = '{default: 16'd0};
  bit          traffic_on = 1'b0;

  // Random traffic pool
  logic [31:0] pool_row_base = 32'h0001_2000;
  int          pool_rows = 4;
  int          pool_banks = 2;
  int          pool_lines = 16;
  int          read_pct = 30;

  // Five interleaved streams, one bank
  logic [3:0]  five_bank[8] = '{default: 4'd0};

  // Single-request rows of random keys, on one channel or on any (-1). A
  // moved port sends only keys whose channel differs under the reset masks.
  int          scatter_channel[8] = '{default: -1};
  bit          scatter_moved[8] = '{default: 1'b0};

  function automatic logic [39:0] scattered_line(int channel, bit moved);
    logic [35:0] key;
    masks_t      reset_masks = masks_of(reset_regs());
    bit          found = 1'b0;

    while (!found) begin
      key = {4'(next_random()), 32'(next_random())};
      found = (channel < 0 || channel_of(key, sb.masks) == channel[2:0]) &&
              (!moved || channel_of(key, sb.masks) != channel_of(key, reset_masks));
    end
    return {key, 4'(next_random())};
  endfunction

  function automatic logic [63:0] make_request(int port);
    logic [63:0] desc;
    logic [39:0] line;
    logic [31:0] row;
    logic [3:0]  bank;
    logic [3:0]  sectors;
    longint      position;
    int          stream;

    desc = 64'd0;
    case (port_mode[port])
      MODE_STREAM: begin
        line = stream_base[port] + 40'(stream_count[port]);
        desc = {1'b1, 4'hF, 19'd0, line};
      end
      MODE_RANDOM: begin
        row = pool_row_base + 32'(random_below(pool_rows)) * 32'h0001_0101;
        bank = 4'(random_below(pool_banks) * 5);
        line = {row, bank, 4'(random_below(pool_lines))};
        sectors = 4'(random_below(15) + 1);
        desc = {random_below(100) >= read_pct, sectors, 19'd0, line};
      end
      MODE_QUEUE: begin
        desc = port_queue[port][0];
      end
      MODE_SCATTER: begin
        line = scattered_line(scatter_channel[port], scatter_moved[port]);
        desc = {1'b1, 4'hF, 19'd0, line};
      end
      MODE_FIVE: begin
        stream = int'(stream_count[port] % 5);
        position = stream_count[port] / 5;
        row = 32'h0000_4000 + 32'(port) * 32'h100 + 32'(stream) * 32'h10 + 32'(position / 16);
        line = {row, five_bank[port], 4'(position % 16)};
        desc = {1'b1, 4'hF, 19'd0, line};
      end
      default: desc = 64'd0;
    endcase
    desc[58:40] = {port[2:0], next_seq[port]};
    return desc;
  endfunction

  function automatic bit has_request(int port);
    case (port_mode[port])
      MODE_STREAM, MODE_RANDOM, MODE_FIVE, MODE_SCATTER: return 1'b1;
      MODE_QUEUE: return port_queue[port].size() > 0;
      default: return 1'b0;
    endcase
  endfunction

  // Present, hold or drop a request on each port, away from the clock edge.
  // l2_ready is a register output, so a request presented now is taken at
  // the next edge exactly when l2_ready is high now.
  always @(negedge clk_mp) begin
    logic [7:0]   valid_next;
    logic [511:0] desc_next;

    valid_next = 8'h0;
    desc_next = l2_desc;
    for (int p = 0; p < 8; p++) begin
      if (!traffic_on || !has_request(p)) begin
        presenting[p] = 1'b0;
      end else if (!presenting[p]) begin
        if (random_below(100) < valid_pct[p]) begin
          presented[p] = make_request(p);
          presenting[p] = 1'b1;
        end
      end else if (drop_pct[p] > 0 && random_below(100) < drop_pct[p]) begin
        presenting[p] = 1'b0;
      end

      if (presenting[p]) begin
        valid_next[p] = 1'b1;
        desc_next[64*p +: 64] = presented[p];
        if (l2_ready[p] === 1'b1 && rst_mp_n) begin
          sb.accept(p, presented[p]);
          next_seq[p]++;
          presenting[p] = 1'b0;
          if (port_mode[p] == MODE_QUEUE && port_queue[p].size() > 0) void'(port_queue[p].pop_front());
          else stream_count[p]++;
        end
      end
    end
    l2_valid <= valid_next;
    l2_desc <= desc_next;
  end

  // Channel watch
  // Runs of one key on each channel while run_watch is set, and the tags
  // of order_key in the order in which they leave
  bit          run_watch = 1'b0;
  logic [35:0] run_key[8] = '{default: 36'd0};
  int          run_length[8] = '{default: 0};
  int          run_lengths[logic [35:0]][$];
  logic [35:0] order_key = '1;
  int          order_tags[$];

  always @(negedge clk_mp) begin
    logic [63:0] desc;
    for (int c = 0; c < port_count; c++) begin
      desc = ch_desc[64*c +: 64];
      if (ch_valid[c] && desc[39:4] == order_key) order_tags.push_back(int'(desc[55:40]));
      if (run_length[c] > 0 && (!ch_valid[c] || desc[39:4] != run_key[c])) begin
        if (run_watch) run_lengths[run_key[c]].push_back(run_length[c]);
        run_length[c] = 0;
      end
      if (ch_valid[c]) begin
        run_key[c] = desc[39:4];
        run_length[c]++;
      end
    end
  end

  task automatic set_traffic(int mode, int percent);
    for (int p = 0; p < 8; p++) begin
      port_mode[p] = mode;
      valid_pct[p] = percent;
      drop_pct[p] = 0;
    end
    traffic_on = 1'b1;
  endtask

  task automatic scatter(int port, int channel, bit moved, int percent);
    scatter_channel[port] = channel;
    scatter_moved[port] = moved;
    port_mode[port] = MODE_SCATTER;
    valid_pct[port] = percent;
    drop_pct[port] = 0;
    traffic_on = 1'b1;
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < 8; p++) port_mode[p] = MODE_IDLE;
    @(negedge clk_mp);
  endtask

  function automatic bit queues_empty();
    for (int p = 0; p < 8; p++)
      if (port_queue[p].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_mp);
  endtask

  // Wait up to 1000 cycles for the channels to return every credit
  task automatic wait_credits_returned(string what);
    int waited = 0;

    while (channels.total_held() != 0 && waited < 1000) begin
      @(negedge clk_mp);
      waited++;
    end
    if (channels.total_held() != 0) fail(what);
  endtask

  // Wait until every selected port has shown ready at least once
  task automatic wait_ready(logic [7:0] ports, int timeout, string what);
    int waited = 0;
    logic [7:0] seen = 8'h0;
    while ((seen & ports) != ports) begin
      @(negedge clk_mp);
      seen |= l2_ready;
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: ports %02h never ready in %0d cycles", what, ports & ~seen, timeout));
        return;
      end
    end
  endtask

  task automatic wait_delivered(int timeout, string what);
    int waited = 0;
    while (sb.outstanding() != 0 || !queues_empty()) begin
      @(negedge clk_mp);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: %0d requests not delivered after %0d cycles", what, sb.outstanding(), timeout));
        sb.report_pending();
        return;
      end
    end
  endtask

  // Register port

  regs_t  regs = reset_regs();
  bit     reg_checks_on = 1'b0;
  bit     reg_reset_recent = 1'b0;
  bit     reg_aborted = 1'b0;
  int     reg_reset_cycles = 0;
  logic   previous_ack = 1'b0;
  logic   previous_pwr_ack = 1'b0;
  logic   req_at_edge = 1'b0;

  always @(posedge clk_reg) req_at_edge <= reg_req;

  // A pin that falls exactly at an edge is judged from the next edge on
  realtime reg_reset_fell = 0.0;

  // Count clk_reg edges since rst_reg_n rose. The domain is in reset for
  // the first two, and a read needs two more once the block takes it.
  localparam int REG_FIRST_ACK_EDGE = 4;
  int reg_edges_since_release = 1000;

  always @(posedge rst_reg_n) reg_edges_since_release = 0;

  always @(posedge clk_reg)
    if (rst_reg_n && reg_edges_since_release < 1000) reg_edges_since_release++;

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int edges = 0;
    int limit;
    bit first_after_reset;

    rdata = 32'h0;
    reg_aborted = 1'b0;
    first_after_reset = reg_reset_recent;
    limit = (write || first_after_reset) ? 64 : 3;
    @(negedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        reg_req <= 1'b0;
        reg_aborted = 1'b1;
        return;
      end

      // Count only cycles in which the answer can come
      if (rst_mp_n || !write || !is_config_reg(addr)) edges++;
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        break;
      end
      if (edges > limit) begin
        fail($sformatf("register %02h: no reg_ack after %0d clk_reg cycles", addr, edges));
        reg_req <= 1'b0;
        reg_aborted = 1'b1;
        return;
      end
    end
    reg_req <= 1'b0;
    reg_reset_recent = 1'b0;
    if (!write && !first_after_reset && (edges < 2 || edges > 3))
      fail($sformatf("register %02h: read answered in %0d clk_reg cycles", addr, edges));
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  // Write and update the expected values once acknowledged
  task automatic reg_write_only(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    regs_t next;

    next = write_reg(regs, addr, data);
    reg_access(1'b1, addr, data, unused);
    if (reg_aborted) return;
    if (unused !== 32'h0) fail($sformatf("register %02h: reg_rdata %08h on a write", addr, unused));
    regs = next;
    if (age_ceiling(regs) > sb.age_ceiling_cycles) sb.age_ceiling_cycles = age_ceiling(regs);
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    if (is_mask_reg(addr)) begin
      write_mask(addr, data, 400);
      return;
    end
    reg_write_only(addr, data);
  endtask

  // Compare a register with the expected value
  task automatic check_register(input logic [7:0] addr);
    logic [31:0] data;
    read_register(addr, data);
    if (reg_aborted) return;
    if (data !== read_reg(regs, addr))
      fail($sformatf("register %02h reads %08h, expected %08h", addr, data, read_reg(regs, addr)));
  endtask

  task automatic check_all_registers();
    logic [7:0] list[10] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C};
    foreach (list[i]) check_register(list[i]);
    check_register(8'h0D);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  // Poll STATUS until the selected bits match
  task automatic wait_status(input logic [31:0] select, input logic [31:0] value, input int reads,
                             input string what, output logic [31:0] status);
    for (int i = 0; i < reads; i++) begin
      read_status(status);
      if ((status & select) === (value & select)) return;
    end
    fail($sformatf("%s: STATUS %08h after %0d reads", what, status, reads));
  endtask

  // Write a mask register. A change opens at the request and closes when
  // STATUS shows the new masks active; reads = 0 leaves it open.
  task automatic write_mask(input logic [7:0] addr, input logic [31:0] data, input int reads);
    masks_t next;
    next = masks_of(write_reg(regs, addr, data));
    if (next == masks_of(regs)) begin
      reg_write_only(addr, data);
      return;
    end
    sb.begin_mask_change(next);
    reg_write_only(addr, data);
    if (reads > 0) finish_mask_change(reads);
  endtask

  task automatic finish_mask_change(int reads);
    logic [31:0] status;
    wait_status(32'h1 << STATUS_MASKS_ACTIVE, 32'h1 << STATUS_MASKS_ACTIVE, reads, "mask change", status);
    sb.end_mask_change();
  endtask

  task automatic write_masks(masks_t masks);
    for (int k = 0; k < 3; k++) begin
      write_mask(8'h08 + 8'(2 * k), masks[k][31:0], 400);
      write_mask(8'h09 + 8'(2 * k), {28'd0, masks[k][35:32]}, 400);
    end
  endtask

  // STATUS crosses from clk_mp, so let it settle first
  task automatic check_status_on(string what);
    logic [31:0] status;
    repeat (4) @(negedge clk_reg);
    read_status(status);
    if (!status[STATUS_CONFIGURED] || !status[STATUS_POWERED] || !status[STATUS_MASKS_ACTIVE])
      fail($sformatf("%s: STATUS %08h, expected configured, powered and masks active", what, status));
    if (!regs.ctrl[0] && status[7:0] != 8'h0)
      fail($sformatf("%s: STATUS idle %02h without drain", what, status[7:0]));
    if (!regs.ctrl[1] && status[23:8] != 16'h0)
      fail($sformatf("%s: STATUS BIST bits %04h without bist_start", what, status[23:8]));
  endtask

  // Check the handshake every clk_reg cycle
  always @(negedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_cycles++;
      if ((reg_checks_on && $realtime > reg_reset_fell) || reg_reset_cycles >= 3) begin
        if (reg_ack !== 1'b0) fail("reg_ack during clk_reg reset");
        if (pwr_off_ack !== 1'b0) fail("pwr_off_ack during clk_reg reset");
      end
      previous_ack = 1'b0;
      previous_pwr_ack = 1'b0;
    end else begin
      reg_reset_cycles = 0;
      if (reg_checks_on) begin
        if (reg_ack === 1'b1 && req_at_edge !== 1'b1) fail("reg_ack without a request");
        if (reg_ack === 1'b1 && reg_edges_since_release < REG_FIRST_ACK_EDGE)
          fail($sformatf("reg_ack %0d clk_reg edges after rst_reg_n rose", reg_edges_since_release));
        if (reg_ack === 1'b1 && previous_ack === 1'b1) fail("reg_ack high for two cycles");
        if (reg_ack !== 1'b1 && reg_rdata !== 32'h0) fail($sformatf("reg_rdata %08h without reg_ack", reg_rdata));
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
        if (pwr_off_ack !== 1'b0 && pwr_off_ack !== 1'b1) fail("pwr_off_ack unknown");

      end
      previous_ack = reg_ack;
      previous_pwr_ack = pwr_off_ack;
    end
  end

  // No register access may end at an edge with rst_reg_n low
  always @(posedge clk_reg) begin
    if (reg_checks_on && !rst_reg_n && $realtime > reg_reset_fell) begin
      if (reg_ack !== 1'b0) fail("reg_ack at a clk_reg edge with rst_reg_n low");
      if (reg_rdata !== 32'h0) fail($sformatf("reg_rdata %08h at a clk_reg edge with rst_reg_n low", reg_rdata));
      if (pwr_off_ack !== 1'b0) fail("pwr_off_ack at a clk_reg edge with rst_reg_n low");
    end
  end

  // pwr_off_ack in normal operation
  // The clk_mp side lowers the ack before it opens the ports, but the ack
  // still has to cross into clk_reg (two synchronizer stages and the output
  // register). The check therefore starts at the fourth clk_reg edge after
  // the ports first open following a clk_mp reset or a power-up, and stops
  // when rst_mp_n falls or the testbench raises pwr_off_req.
  localparam int ACK_SETTLE_EDGES = 4;
  bit ports_opened = 1'b0;
  int edges_since_open = 0;

  always @(negedge rst_mp_n) ports_opened = 1'b0;

  always @(negedge clk_mp) begin
    if (!rst_mp_n || pwr_off_req) begin
      ports_opened = 1'b0;
    end else if (reg_checks_on && !ports_opened && l2_ready != 8'h0) begin
      ports_opened = 1'b1;
      edges_since_open = 0;
    end
  end

  always @(posedge clk_reg)
    if (ports_opened && edges_since_open < 1000) edges_since_open++;

  always @(negedge clk_reg) begin
    if (reg_checks_on && ports_opened && !pwr_off_req && edges_since_open >= ACK_SETTLE_EDGES && pwr_off_ack !== 1'b0)
      fail($sformatf("pwr_off_ack %b in normal operation, %0d clk_reg edges after the ports opened", pwr_off_ack,
                     edges_since_open));
  end

  // Unknown values on the clk_mp outputs
  always @(negedge clk_mp) begin
    if (reg_checks_on && rst_mp_n) begin
      if ($isunknown(l2_ready)) fail("l2_ready unknown");
      if ($isunknown(ch_valid)) fail("ch_valid unknown");
      for (int c = 0; c < 8; c++)
        if (ch_valid[c] === 1'b1 && $isunknown(ch_desc[64*c +: 64])) fail($sformatf("ch_desc %0d unknown", c));
    end
  end

  // Slice windows
  // A grant into a slice window that has not ended puts the slice on a
  // second channel while the first one still carries it. Windows of a
  // slice that abut on two channels are counted, after two or more cycles
  // on the first, because only there a grant one cycle early can overlap.
  int window_channel[8] = '{default: -1};
  int window_length[8] = '{default: 0};
  int window_handovers = 0;

  always @(negedge clk_mp) begin
    logic [7:0] carrying;
    int channel;

    for (int p = 0; p < port_count; p++) begin
      carrying = 8'h0;
      channel = -1;
      if (reg_checks_on && rst_mp_n) begin
        for (int c = 0; c < 8; c++) begin
          if (ch_valid[c] === 1'b1 && ch_desc[64*c+56 +: 3] == 3'(p)) begin
            carrying[c] = 1'b1;
            channel = c;
          end
        end
      end
      if ($countones(carrying) > 1)
        fail($sformatf("slice %0d on channels %02h in one cycle: granted before its window ended", p, carrying));
      else if (channel >= 0 && window_channel[p] >= 0 && channel != window_channel[p] && window_length[p] >= 2)
        window_handovers++;
      window_length[p] = (channel >= 0 && channel == window_channel[p]) ? window_length[p] + 1 : 1;
      window_channel[p] = channel;
    end
  end

  // Resets and power

  task automatic reset_both();
    rst_mp_n = 1'b0;
    rst_reg_n = 1'b0;
    #(45.0);
    rst_mp_n = 1'b1;
    #(17.3);
    rst_reg_n = 1'b1;
    regs = reset_regs();
    sb.masks = masks_of(regs);
    channels.limit = regs.credit;
    reg_checks_on = 1'b1;
  endtask

  // Assert a reset away from both clock edges, at a random phase
  task automatic reset_mp(int cycles);
    #(period_mp * real'(random_below(90) + 5) / 100.0);
    $display("test: clk_mp reset at cycle %0d", cycle);
    sb.reset_fell = $realtime;
    rst_mp_n = 1'b0;
    wait_cycles(cycles);
    #(period_mp * real'(random_below(90) + 5) / 100.0);
    rst_mp_n = 1'b1;
    channels.limit = regs.credit;
  endtask

  // Assert rst_mp_n inside a cycle in which a port takes a request, a
  // channel carries a batch and a register access is pending
  task automatic reset_mp_in_transfer(int cycles);
    int waited = 0;
    real offset;
    forever begin
      @(posedge clk_mp);
      #(period_mp * 0.05);
      if ((l2_ready & l2_valid) != 8'h0 && ch_valid != 8'h0 && reg_req === 1'b1) break;
      waited++;
      if (waited > 3000) begin
        fail("no cycle with a transfer, a batch and a register access before the clk_mp reset");
        break;
      end
    end
    offset = period_mp * real'(random_below(80) + 5) / 100.0;
    #(offset);
    $display("test: clk_mp reset %0.3f ns after edge %0d, ports %02h taking, channels %02h busy", offset + period_mp * 0.05,
             cycle, l2_ready & l2_valid, ch_valid);
    sb.reset_fell = $realtime;
    rst_mp_n = 1'b0;
    wait_cycles(cycles);
    #(period_mp * real'(random_below(90) + 5) / 100.0);
    rst_mp_n = 1'b1;
    channels.limit = regs.credit;
  endtask

  // Assert rst_reg_n inside the cycle of a reg_ack, while traffic flows
  task automatic reset_reg_at_ack(int cycles);
    logic [31:0] data;
    real offset;
    fork
      read_register(REG_AGE, data);
      begin
        @(posedge reg_ack);
        offset = period_reg * real'(random_below(30) + 5) / 100.0;
        #(offset);
        $display("test: clk_reg reset %0.2f ns into the reg_ack cycle, ports %02h ready, channels %02h busy",
                 offset, l2_ready, ch_valid);
        reg_reset_fell = $realtime;
        rst_reg_n = 1'b0;
      end
    join
    if (!reg_aborted) fail("read completed although rst_reg_n fell in its reg_ack cycle");
    repeat (cycles) @(negedge clk_reg);
    @(posedge clk_reg);
    #(period_reg * real'(random_below(35) + 5) / 100.0);
    rst_reg_n = 1'b1;
    reg_reset_recent = 1'b1;
  endtask

  task automatic reset_reg(int cycles);
    @(posedge clk_reg);
    #(period_reg * real'(random_below(80) + 10) / 100.0);
    $display("test: clk_reg reset at cycle %0d", cycle);
    reg_reset_fell = $realtime;
    rst_reg_n = 1'b0;
    repeat (cycles) @(negedge clk_reg);

    // Release early in a cycle, so the next access meets the first edge
    @(posedge clk_reg);
    #(period_reg * real'(random_below(35) + 5) / 100.0);
    rst_reg_n = 1'b1;
    reg_reset_recent = 1'b1;
  endtask

  // Pulse rst_mp_n for 0.5 ns between a rising and a falling clk_mp edge
  task automatic pulse_reset_mp();
    @(posedge clk_mp);
    #(0.02);
    $display("test: 0.5 ns clk_mp reset pulse after edge %0d, ports %02h ready, channels %02h busy", cycle,
             l2_ready, ch_valid);
    sb.reset_fell = $realtime;
    rst_mp_n = 1'b0;
    #(0.5);
    rst_mp_n = 1'b1;
    channels.limit = regs.credit;
  endtask

  // Pulse rst_reg_n for 2 ns early in a clk_reg cycle, so that the next
  // access meets the first edge after it
  task automatic pulse_reset_reg();
    @(posedge clk_reg);
    #(1.5);
    $display("test: 2 ns clk_reg reset pulse at cycle %0d", cycle);
    reg_reset_fell = $realtime;
    rst_reg_n = 1'b0;
    #(2.0);
    rst_reg_n = 1'b1;
    reg_reset_recent = 1'b1;
  endtask

  task automatic request_power_down(string what);
    $display("test: power-down (%s) at cycle %0d", what, cycle);
    @(negedge clk_reg);
    pwr_off_req = 1'b1;
  endtask

  task automatic power_down(string what);
    request_power_down(what);
    await_power_off(what);
  endtask

  task automatic await_power_off(string what);
    int waited = 0;

    // Allow the power request to cross before the ports must close
    repeat (8) @(negedge clk_reg);
    sb.expect_closed = 1'b1;
    while (pwr_off_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 600) begin
        fail($sformatf("%s: no pwr_off_ack", what));
        return;
      end
    end

    // Every request taken before the power-down must be out by now
    if (sb.outstanding() != 0) begin
      fail($sformatf("%s: pwr_off_ack rose with %0d requests still inside", what, sb.outstanding()));
      sb.report_pending();
    end
    sb.expect_dark = 1'b1;
    $display("test: slices off at cycle %0d", cycle);
  endtask

  task automatic power_up(string what);
    int waited = 0;
    $display("test: power-up (%s) at cycle %0d", what, cycle);
    @(negedge clk_reg);
    pwr_sw_good = 1'b1;
    pwr_off_req = 1'b0;

    // Slice reset holds 16 cycles after the request crosses
    sb.closed_until = cycle + 20;
    sb.expect_dark = 1'b0;
    sb.expect_closed = regs.ctrl[0];
    while (pwr_off_ack !== 1'b0) begin
      @(negedge clk_reg);
      waited++;
      if (waited > 100) begin
        fail($sformatf("%s: pwr_off_ack stays high", what));
        return;
      end
    end
  endtask

  // Drain and credit balance

  task automatic drain_all(string what);
    logic [31:0] status;
    write_register(REG_CTRL, regs.ctrl | 32'h1);
    wait_cycles(10);
    sb.expect_closed = 1'b1;
    wait_status(32'hFF, 32'hFF, 200, {what, ": drain"}, status);
    wait_cycles(4);
    if (sb.outstanding() != 0) begin
      fail($sformatf("%s: STATUS idle with %0d requests still inside", what, sb.outstanding()));
      sb.report_pending();
    end
  endtask

  task automatic undrain();
    sb.expect_closed = 1'b0;
    write_register(REG_CTRL, regs.ctrl & ~32'h1);
  endtask

  // Queue requests whose keys all hash to one channel, each to its own row
  task automatic fill_channel(int port, int channel, int count);
    int found = 0;
    logic [39:0] line;
    for (int i = 0; i < 8192 && found < count; i++) begin
      line = {32'h0007_0000 + 32'(port) * 32'h2000 + 32'(i), 4'(i), 4'(i * 3)};
      if (channel_of(line[39:4], sb.masks) == channel[2:0]) begin
        port_queue[port].push_back({1'b1, 4'hF, 19'd0, line});
        found++;
      end
    end
  endtask

  // Hold every credit and fill each channel with single-request batches:
  // exactly CREDIT.value requests must pass on each channel
  task automatic credit_probe();
    int base[8];
    int limit;
    int quiet;
    int waited;
    logic [31:0] saved_batch;

    limit = channels.limit;
    saved_batch = regs.batch;
    $display("test: credit balance, %0d per channel", limit);
    write_register(REG_BATCH, 32'd1);
    wait_credits_returned("credits not returned before the balance check");

    channels.frozen = 1'b1;
    sb.suspend_bound();
    for (int c = 0; c < 8; c++) base[c] = channels.received[c];

    // Port c sends only requests for channel c
    for (int c = 0; c < 8; c++) fill_channel(c, c, limit + 4);
    for (int p = 0; p < 8; p++) begin
      port_mode[p] = MODE_QUEUE;
      valid_pct[p] = 100;
      drop_pct[p] = 0;
    end
    traffic_on = 1'b1;

    quiet = 0;
    waited = 0;
    while ((quiet < 64 || !queues_empty()) && waited < 3000) begin
      @(negedge clk_mp);
      quiet = (ch_valid == 8'h0) ? quiet + 1 : 0;
      waited++;
    end
    for (int c = 0; c < 8; c++) begin
      if (channels.received[c] - base[c] != limit)
        fail($sformatf("credit balance: channel %0d took %0d requests on %0d credits",
                       c, channels.received[c] - base[c], limit));
    end

    channels.frozen = 1'b0;
    wait_delivered(2000, "credit balance");
    stop_traffic();
    sb.resume_bound();
    write_register(REG_BATCH, saved_batch);
  endtask

  task automatic finish_run();
    int waited = 0;
    $display("test: final drain at cycle %0d", cycle);
    stop_traffic();
    channels.throttle_pct = 0;
    channels.stall_pct = 0;
    channels.frozen = 1'b0;
    if (sb.change_open) finish_mask_change(400);
    drain_all("final");
    undrain();
    credit_probe();
    while (channels.total_held() != 0 && waited < 1000) begin
      @(negedge clk_mp);
      waited++;
    end
    if (channels.total_held() != 0) fail($sformatf("%0d credits never returned", channels.total_held()));
    if (sb.outstanding() != 0) begin
      fail($sformatf("%0d accepted requests never delivered", sb.outstanding()));
      sb.report_pending();
    end
    check_all_registers();
  endtask

  // Masks that take the channel from key bits 34:32 (line address 38:36)
  function automatic masks_t high_masks();
    masks_t m;
    for (int k = 0; k < 3; k++) m[k] = 36'h1 << (32 + k);
    return m;
  endfunction

  function automatic logic [39:0] line_for(int channel, int row, int bank, int line);
    return {1'b0, 3'(channel), 28'(row), 4'(bank), 4'(line)};
  endfunction

  task automatic start_stream(int port, logic [39:0] base);
    stream_base[port] = base;
    stream_count[port] = 0;
    port_mode[port] = MODE_STREAM;
    valid_pct[port] = 100;
    drop_pct[port] = 0;
    traffic_on = 1'b1;
  endtask

  // Send one request and wait until the port takes it
  task automatic send_one(int port, logic [39:0] line, string what);
    longint taken_before = sb.accepted_port[port];
    int waited = 0;
    port_queue[port].push_back({1'b1, 4'hF, 19'd0, line});
    port_mode[port] = MODE_QUEUE;
    valid_pct[port] = 100;
    drop_pct[port] = 0;
    traffic_on = 1'b1;
    while (sb.accepted_port[port] == taken_before) begin
      @(negedge clk_mp);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("%s: port %0d never took the request", what, port));
        return;
      end
    end
  endtask

  // Power down from idle with one write taken in the last cycle before the
  // ports close. The first power-down finds the delay from the request to
  // the ports closing; the following ones aim the write at the cycle before.
  // The crossing can move the closing by a cycle, so the aim is varied and
  // the case is repeated until it hits twice.
  task automatic power_down_race(int port);
    int delay = -1;
    int hits = 0;
    int aim;
    int offsets[8] = '{0, -1, 1, 0, -1, 1, 0, 0};
    longint start;
    bit ready_at_aim;
    bit ready_after;

    $display("test: power-down from idle with a write on port %0d as draining starts", port);
    stop_traffic();
    wait_delivered(2000, "before the drain race");
    for (int p = 0; p < 8; p++) port_mode[p] = MODE_QUEUE;
    traffic_on = 1'b1;
    for (int attempt = 0; attempt < 9 && hits < 2; attempt++) begin
      wait_delivered(2000, "before the drain race");
      wait_cycles(20);
      request_power_down($sformatf("race %0d", attempt));
      start = cycle;
      if (delay < 0) begin
        while (l2_ready[port] === 1'b1 && cycle < start + 300) @(negedge clk_mp);
        delay = int'(cycle - start);
        $display("test: ports close %0d cycles after the power request", delay);
      end else begin
        aim = int'(start) + delay - 1 + offsets[attempt - 1];
        while (cycle < aim - 1) @(negedge clk_mp);
        @(posedge clk_mp);
        port_queue[port].push_back({1'b1, 4'h5, 19'd0, 40'h00_00B0_0000 + 40'(attempt * 4096 + port * 16)});
        @(negedge clk_mp);
        ready_at_aim = l2_ready[port];
        @(negedge clk_mp);
        ready_after = l2_ready[port];
        if (ready_at_aim && !ready_after) hits++;
      end
      await_power_off($sformatf("race %0d", attempt));
      wait_cycles(40);
      power_up($sformatf("race %0d", attempt));
      wait_ready(8'hFF, 400, "after the drain race");
    end
    $display("test: write taken as draining started in %0d power-downs", hits);
    if (hits == 0) fail($sformatf("port %0d: no write met the start of draining", port));
    wait_delivered(2000, "after the drain race");
    stop_traffic();
  endtask

  // Set the drain bit and offer a request on every port in every cycle
  task automatic drain_and_offer(string what);
    stop_traffic();
    wait_delivered(2000, {"before ", what});
    drain_all(what);
    for (int p = 0; p < port_count; p++) scatter(p, -1, 1'b0, 100);
  endtask

  // Clear the drain bit once the ports have stayed closed, then check that
  // traffic flows again
  task automatic reopen_after_drain(longint taken_before, string what);
    if (sb.accepted_total != taken_before)
      fail($sformatf("%s: %0d requests taken with the drain bit set", what, sb.accepted_total - taken_before));
    undrain();
    wait_ready(8'hFF, 400, what);
    wait_cycles(300);
    stop_traffic();
    wait_delivered(2000, what);
    $display("test: %0d requests taken after the drain bit was cleared", sb.accepted_total - taken_before);
  endtask

  // Tests

  task automatic start_streams();
    for (int p = 0; p < 8; p++) begin
      stream_base[p] = {4'(p), 12'h000, 20'(p * 16 + 40000 * p), 4'h0};
      stream_count[p] = 0;
    end
    set_traffic(MODE_STREAM, 100);
  endtask

  // Every port streams sequential writes at full rate. Each port offers a
  // request in every cycle and its groups spread over all channels, so the
  // channels are offered about 100% and the any-load bound applies.
  task automatic test_workload();
    real throughput;
    channels.latency = 3;
    start_streams();
    wait_cycles(400);
    sb.start_window();
    wait_cycles(2400);
    sb.stop_window();
    throughput = sb.window_throughput_pct();
    $display("FIGURE throughput_pct %0.1f", throughput);
    $display("test: accepted %0.1f%% of port-cycles", sb.window_accept_pct(8));
    if (throughput < 90.0) fail($sformatf("throughput %0.1f%% below 90%%", throughput));
    stop_traffic();
  endtask

  // Random mixed traffic with credit back-pressure. Eight ports at 70 to 90%
  // share a few rows, so the few channels they hash to are offered far
  // beyond their rate.
  task automatic test_random();
    pool_row_base = 32'h0003_0000 + 32'(random_below(4096));
    pool_rows = 3 + seed % 5;
    pool_banks = 1 + seed % 3;
    read_pct = 40;
    set_traffic(MODE_RANDOM, 70);
    for (int p = 0; p < 8; p++) drop_pct[p] = 4;

    $display("test: random traffic, %0d rows in %0d banks", pool_rows, pool_banks);
    wait_cycles(1000);

    $display("test: credit back-pressure");
    sb.suspend_bound();
    channels.throttle_pct = 40;
    channels.stall_pct = 8;
    wait_cycles(1200);
    channels.throttle_pct = 0;
    channels.stall_pct = 0;
    wait_cycles(300);
    sb.resume_bound();

    $display("test: small batches and short ages under traffic");
    write_register(REG_BATCH, 32'd4);
    write_register(REG_AGE, 32'h0010_0020);
    for (int p = 0; p < 8; p++) valid_pct[p] = 90;
    wait_cycles(1000);
    channels.throttle_pct = 20;
    sb.suspend_bound();
    wait_cycles(600);
    stop_traffic();
    channels.throttle_pct = 0;
    frozen_channel_case();
    refused_rows_case();
  endtask

  // Every port sends single-request rows of random keys for channel 0 in a
  // fifth of the cycles, with credits back in the next cycle. The channel is
  // offered 1.6 times its rate, so each slice holds several refused groups
  // of one bank for it, and every one of them must be offered again.
  localparam int REFUSED_ROWS_CYCLES = 6000;

  task automatic refused_rows_case();
    longint taken_before[8];

    $display("test: single-request rows for channel 0 on every port");
    wait_delivered(3000, "before the refused rows");
    channels.latency = 1;
    for (int p = 0; p < port_count; p++) begin
      taken_before[p] = sb.accepted_port[p];
      scatter(p, 0, 1'b0, 20);
    end
    wait_cycles(REFUSED_ROWS_CYCLES);
    stop_traffic();
    for (int p = 0; p < port_count; p++)
      $display("test: port %0d took %0d rows, %0d still inside", p, sb.accepted_port[p] - taken_before[p],
               sb.outstanding_port(p));
    wait_delivered(age_ceiling(regs) + AGE_SLACK_ANY, "refused rows");
    channels.latency = 3;
  endtask

  // Freeze the credits of one channel while port 0 keeps sending to the
  // others. The stuck groups of the frozen channel hold one of the three
  // places of two banks and 32 of the 512 request places of slice 0. Every
  // other row still finds a place and every other channel has credits, so
  // the interface specification lets port 0 run near its full rate, as in
  // the workload run. The floor of 50% leaves room for stream overhead.
  task automatic frozen_channel_case();
    localparam int FROZEN = 3;
    int others[7] = '{0, 1, 2, 4, 5, 6, 7};
    longint accepted_before;
    longint delivered_before[8];
    longint other_delivered;
    real rate;

    $display("test: channel %0d frozen, port 0 sends to the other channels", FROZEN);
    wait_delivered(3000, "before the frozen channel");
    write_register(REG_BATCH, 32'd16);
    write_register(REG_AGE, 32'h0040_0100);
    write_masks(high_masks());
    channels.latency = 3;
    while (channels.total_held() != 0) @(negedge clk_mp);
    sb.suspend_bound();
    channels.frozen_channel[FROZEN] = 1'b1;

    // Spend the credits of the frozen channel from port 7
    for (int i = 0; i < channels.limit + 16; i++)
      port_queue[7].push_back({1'b1, 4'hF, 19'd0, line_for(FROZEN, 16'h7700 + i / 16, 0, i % 16)});
    port_mode[7] = MODE_QUEUE;
    valid_pct[7] = 100;
    traffic_on = 1'b1;
    wait_cycles(200);

    // Two full groups of port 0 get stuck, in banks 2 and 9
    for (int i = 0; i < 16; i++) port_queue[0].push_back({1'b1, 4'hF, 19'd0, line_for(FROZEN, 16'h0100, 2, i)});
    for (int i = 0; i < 16; i++) port_queue[0].push_back({1'b1, 4'hF, 19'd0, line_for(FROZEN, 16'h0101, 9, i)});

    // Then rows of all 16 banks, each row on one of the other channels
    for (int n = 0; n < 2400; n++)
      port_queue[0].push_back({1'b1, 4'hF, 19'd0, line_for(others[(n / 256) % 7], 16'h0200 + n / 256, (n / 16) % 16, n % 16)});
    port_mode[0] = MODE_QUEUE;
    valid_pct[0] = 100;
    wait_cycles(200);

    accepted_before = sb.accepted_port[0];
    for (int c = 0; c < 8; c++) delivered_before[c] = sb.delivered_channel[c];
    wait_cycles(1600);
    rate = 100.0 * real'(sb.accepted_port[0] - accepted_before) / 1600.0;
    other_delivered = 0;
    for (int c = 0; c < 8; c++)
      if (c != FROZEN) other_delivered += sb.delivered_channel[c] - delivered_before[c];
    $display("FIGURE frozen_channel_flow_pct %0.1f", rate);
    $display("test: %0d requests reached the other channels in 1600 cycles", other_delivered);
    if (rate < 50.0) fail($sformatf("port 0 took %0.1f%% of cycles with channel %0d frozen, below 50%%", rate, FROZEN));

    stop_traffic();
    port_queue[0].delete();
    channels.frozen_channel[FROZEN] = 1'b0;
    wait_delivered(4000, "after the frozen channel");
    sb.resume_bound();
    write_masks(masks_of(reset_regs()));
  endtask

  // Same-line order and several groups of one row
  task automatic pace_port(int port, int gap, int count, logic [39:0] line);
    for (int i = 0; i < count; i++) begin
      port_queue[port].push_back({1'b1, 4'(1 << (i % 4)), 19'd0, line + 40'(i % 3)});
      wait_cycles(gap);
    end
  endtask

  // Port 0 offers 80% and ports 2 to 7 offer 40% on five lines, which hash
  // to at most five channels, so the load is high.
  task automatic test_order();
    logic [39:0] lines[5];
    logic [39:0] row_line;

    write_register(REG_BATCH, 32'd3);
    write_register(REG_AGE, 32'h0008_000C);

    lines[0] = 40'h00_1234_5670;
    lines[1] = 40'h00_1234_5671;
    lines[2] = 40'h00_1234_5672;
    lines[3] = 40'h00_1299_5673;
    lines[4] = 40'h00_1234_5A74;

    // Port 0 repeats a few lines, the others share them
    for (int i = 0; i < 600; i++) begin
      port_queue[0].push_back({random_below(2) == 1, 4'(random_below(15) + 1), 19'd0, lines[random_below(5)]});
      for (int p = 2; p < 8; p++)
        port_queue[p].push_back({random_below(2) == 1, 4'hF, 19'd0, lines[random_below(5)]});
    end
    for (int p = 0; p < 8; p++) begin
      port_mode[p] = MODE_QUEUE;
      valid_pct[p] = (p == 0) ? 80 : 40;
    end
    traffic_on = 1'b1;

    // Port 1 sends one row at gaps around the age limit
    row_line = 40'h00_0ABC_D100;
    for (int gap = 5; gap <= 14; gap++) pace_port(1, gap, 12, row_line + 40'(gap * 256));

    wait_delivered(4000, "order");
    $display("test: largest run of one key on a channel: %0d", sb.max_segment);
    row_stream_case();
    stop_traffic();
    refusal_case();
    deferral_case();
    grant_sweep_case();
    row_turn_case();
  endtask

  // Each port sends 24 requests to one row of each bank in turn, at random
  // gaps, with BATCH.max 2. The groups of a row fill and leave one after
  // another, so new groups open around the grant of the older ones.
  task automatic row_stream_case();
    $display("test: one row per bank in turn, BATCH 2");
    write_register(REG_BATCH, 32'd2);
    for (int p = 0; p < 8; p++) begin
      for (int bank = 0; bank < 16; bank++)
        for (int i = 0; i < 24; i++)
          port_queue[p].push_back({1'(i % 2), 4'hF, 19'd0, 32'h0070_0000 + 32'(p * 16 + bank), 4'(bank), 4'(i % 16)});
      port_mode[p] = MODE_QUEUE;
      valid_pct[p] = 50 + 10 * (p % 4);
    end
    traffic_on = 1'b1;
    wait_delivered(6000, "row streams");
    write_register(REG_BATCH, 32'd3);
  endtask

  // Slice 0 holds one old single-request group and a stream of younger full
  // groups, all for one channel, while ports 1 and 2 stream to that channel
  // too. The slot of slice 0 on the channel is then full most of the time
  // and the old group is refused again and again. It must still leave within
  // the latency bound. The channel is offered three times its rate, so the
  // bound is the one for any load. The streams run for REFUSAL_CYCLES, far
  // less than that bound.
  localparam int REFUSAL_CYCLES = 5000;

  task automatic refusal_case();
    localparam int CHANNEL = 6;
    logic [39:0] old_line;
    int bound;

    $display("test: repeated refusal of an old group");
    write_register(REG_BATCH, 32'd16);
    write_register(REG_AGE, 32'h0040_0100);
    write_masks(high_masks());
    channels.latency = 1;

    old_line = line_for(CHANNEL, 16'h0AA0, 13, 5);
    sb.watch_line = old_line;
    sb.watch_latency = -1;
    send_one(0, old_line, "refusal");
    start_stream(0, line_for(CHANNEL, 16'h1000, 0, 0));
    start_stream(1, line_for(CHANNEL, 16'h2000, 0, 0));
    start_stream(2, line_for(CHANNEL, 16'h3000, 0, 0));
    wait_cycles(REFUSAL_CYCLES);
    stop_traffic();
    wait_delivered(8000, "refusal");

    bound = age_ceiling(regs) + AGE_SLACK_ANY;
    $display("test: old group waited %0d cycles, bound %0d", sb.watch_latency, bound);
    if (sb.watch_latency < 0 || sb.watch_latency > bound)
      fail($sformatf("old group refused past the bound: waited %0d cycles, bound %0d", sb.watch_latency, bound));
    write_masks(masks_of(reset_regs()));
  endtask

  // Slice 0 holds full groups for a channel whose credits are frozen, one
  // in each bank but 3 and 14. One of them is stored in the top and the
  // others are refused in turn. Banks 3 and 14 then each hold such a group
  // in their second place and a younger full group for a free channel in
  // the first. After a refusal the bank's next offer goes to the younger
  // group, which must leave within DEFER_BOUND cycles of its first request.
  localparam int DEFER_BOUND = 60;

  task automatic deferral_case();
    localparam int STUCK = 4;
    int banks[2] = '{3, 14};
    logic [39:0] first;
    logic [39:0] refused;
    logic [39:0] young;

    $display("test: a refused group and a younger ready group in one bank");
    wait_delivered(3000, "before the deferral case");
    write_register(REG_BATCH, 32'd3);
    write_masks(high_masks());
    channels.latency = 1;
    while (channels.total_held() != 0) @(negedge clk_mp);
    sb.suspend_bound();
    sb.probe_on = 1'b1;
    channels.frozen_channel[STUCK] = 1'b1;

    // Spend the credits of the frozen channel from port 7
    for (int i = 0; i < channels.limit + 6; i++)
      port_queue[7].push_back({1'b1, 4'hF, 19'd0, line_for(STUCK, 16'h7800 + i / 3, 0, i % 3)});
    port_mode[7] = MODE_QUEUE;
    valid_pct[7] = 100;
    traffic_on = 1'b1;
    wait_cycles(200);

    // Fill one group for the frozen channel in each other bank
    for (int bank = 0; bank < bank_count; bank++) begin
      if (bank == 3 || bank == 14) continue;
      for (int i = 0; i < 3; i++) port_queue[0].push_back({1'b1, 4'hF, 19'd0, line_for(STUCK, 16'h0B00 + bank, bank, i)});
    end
    port_mode[0] = MODE_QUEUE;
    valid_pct[0] = 100;
    wait_cycles(100);

    foreach (banks[b]) begin
      first = line_for(1, 16'h0C00 + banks[b], banks[b], 0);
      refused = line_for(STUCK, 16'h0C10 + banks[b], banks[b], 0);
      young = line_for(2, 16'h0C20 + banks[b], banks[b], 0);

      // Open a group in place 0, then the refused one in place 1
      port_queue[0].push_back({1'b1, 4'hF, 19'd0, first});
      for (int i = 0; i < 3; i++) port_queue[0].push_back({1'b1, 4'hF, 19'd0, refused + 40'(i)});
      for (int i = 1; i < 3; i++) port_queue[0].push_back({1'b1, 4'hF, 19'd0, first + 40'(i)});
      wait_cycles(80);

      // The younger group takes place 0 once the first has left
      for (int i = 0; i < 3; i++) port_queue[0].push_back({1'b1, 4'hF, 19'd0, young + 40'(i)});
      wait_cycles(300);
      check_batch(first, 3, 0, 200, $sformatf("bank %0d, group in place 0", banks[b]));
      check_batch(young, 3, 0, DEFER_BOUND, $sformatf("bank %0d, younger group beside a refused one", banks[b]));
      if (sb.probe_latency.exists(young))
        $display("test: bank %0d: younger group left %0d cycles after its first request", banks[b], sb.probe_latency[young]);
      if (sb.probe_cycle.exists(refused)) fail($sformatf("bank %0d: group for frozen channel %0d left", banks[b], STUCK));
    end

    channels.frozen_channel[STUCK] = 1'b0;
    wait_delivered(3000, "deferral");
    stop_traffic();
    clear_probes();
    sb.resume_bound();
    write_masks(masks_of(reset_regs()));
  endtask

  // Port 1 sends three requests of row A in bank 10, which fill a group,
  // and a fourth after a gap of 0 to 8 cycles, so that the fourth opens the
  // row's next group in each cycle around the grant of the first. In the
  // second pass the first group waits in the top in place 1, with the
  // channel's credits spent and held, while a group of another row leaves
  // place 0. The credits then return so that the grant falls in each cycle
  // around the opening of the fourth request's group in place 0. Lone
  // requests of row A follow, spaced beyond the age limit. A wait on the
  // granted group that stayed set would hold them all, fill the bank's three
  // places and close the port.
  localparam int SWEEP_AGE = 16;
  localparam int SWEEP_SLACK = 600;

  task automatic grant_sweep_case();
    int port = 1;
    int bank = 10;
    int channel = 5;
    int other_channel = 2;
    int passes = 2;
    int steps = 9;
    int lone = 4;
    int spacing = SWEEP_AGE + 8;
    int bound = SWEEP_AGE + SWEEP_SLACK;
    int fourth_at;
    int credits_at;
    int last_at;
    int waited;
    int offset;
    int previous = 0;
    int worst;
    bit stuck = 1'b0;
    logic [39:0] row_a;
    logic [39:0] blocker;
    logic [39:0] line;
    longint taken[4];

    $display("test: new groups of a row around the older group's grant, port %0d, bank %0d, AGE random %0d",
             port, bank, SWEEP_AGE);
    wait_delivered(3000, "before the grant sweep");
    write_register(REG_BATCH, 32'd3);
    write_register(REG_AGE, {6'd0, 10'(SWEEP_AGE), 6'd0, 10'(SWEEP_AGE)});
    sb.probe_on = 1'b1;
    foreach (port_mode[p]) begin
      port_mode[p] = MODE_QUEUE;
      valid_pct[p] = 100;
      drop_pct[p] = 0;
    end
    traffic_on = 1'b1;

    for (int pass = 0; pass < passes && !stuck; pass++) begin
      for (int step = 0; step < steps && !stuck; step++) begin
        row_a = line_on(32'h00B0_0000 + 32'(pass * 16 + step) * 32'h100, bank, 0, channel);
        wait_credits_returned("grant sweep: credits not returned before the step");

        // Spend the channel's credits from port 7 and hold them
        if (pass == 1) begin
          sb.suspend_bound();
          channels.frozen_channel[channel] = 1'b1;
          for (int n = 0; n < channels.limit; n++)
            port_queue[7].push_back({1'b1, 4'hF, 19'd0,
                                     line_on(32'h00BC_0000 + 32'(step * 16 + n / 3) * 32'h100, 0, 0, channel) + 40'(n % 3)});
          waited = 0;
          while ((sb.outstanding_port(7) != 0 || port_queue[7].size() != 0) && waited < 1000) begin
            @(negedge clk_mp);
            waited++;
          end
          if (channels.held(channel) != channels.limit)
            fail($sformatf("grant sweep: channel %0d holds %0d requests, expected all %0d credits spent",
                           channel, channels.held(channel), channels.limit));

          // Hold place 0 with a group of another row
          blocker = line_on(32'h00B8_0000 + 32'(step) * 32'h100, bank, 0, other_channel);
          @(posedge clk_mp);
          port_queue[port].push_back({1'b1, 4'hF, 19'd0, blocker});
          wait_cycles(4);
        end

        // Send the group of three, the fourth request and the lone ones
        fourth_at = (pass == 0) ? 3 + step : 40;
        credits_at = fourth_at + step - 8;
        last_at = fourth_at + lone * spacing;
        @(posedge clk_mp);
        for (int i = 0; i < 3; i++) port_queue[port].push_back({1'b1, 4'hF, 19'd0, row_a + 40'(2 * i)});
        for (int t = 1; t <= last_at; t++) begin
          @(posedge clk_mp);
          if (t >= fourth_at && (t - fourth_at) % spacing == 0)
            port_queue[port].push_back({1'b1, 4'hF, 19'd0, row_a + 40'(6 + 2 * ((t - fourth_at) / spacing))});
          if (pass == 1 && t == credits_at) begin
            channels.frozen_channel[channel] = 1'b0;
            sb.resume_bound();
          end
        end

        // Wait for every request of the step, up to the age limit plus 600
        waited = 0;
        while ((sb.outstanding_port(port) != 0 || port_queue[port].size() != 0) && waited < bound) begin
          @(negedge clk_mp);
          waited++;
        end
        if (sb.outstanding_port(port) != 0 || port_queue[port].size() != 0) begin
          fail($sformatf("grant sweep pass %0d, step %0d: %0d requests of port %0d still inside %0d cycles after the last was sent",
                         pass, step, sb.outstanding_port(port) + port_queue[port].size(), port, bound));
          sb.report_pending();
          stuck = 1'b1;
          continue;
        end
        worst = 0;
        for (int i = 0; i < 4 + lone; i++) begin
          line = row_a + 40'(2 * i);
          if (!sb.probe_latency.exists(line)) begin
            fail($sformatf("grant sweep pass %0d, step %0d: line %010h never left", pass, step, line));
            stuck = 1'b1;
          end else begin
            if (sb.probe_latency[line] > worst) worst = sb.probe_latency[line];
            if (i < 4) taken[i] = sb.probe_cycle[line] - sb.probe_latency[line];
          end
        end
        if (stuck) continue;
        if (worst > bound)
          fail($sformatf("grant sweep pass %0d, step %0d: a request waited %0d cycles, bound %0d", pass, step, worst, bound));

        // Check that the step ran as planned
        if (taken[1] != taken[0] + 1 || taken[2] != taken[1] + 1 || (pass == 0 && taken[3] != taken[2] + step + 1))
          fail($sformatf("grant sweep pass %0d, step %0d: requests taken in cycles %0d, %0d, %0d and %0d",
                         pass, step, taken[0], taken[1], taken[2], taken[3]));
        for (int i = 1; i < 3; i++)
          if (sb.probe_cycle[row_a + 40'(2 * i)] != sb.probe_cycle[row_a] + i ||
              sb.probe_channel[row_a + 40'(2 * i)] != sb.probe_channel[row_a])
            fail($sformatf("grant sweep pass %0d, step %0d: the group of three did not leave as one batch", pass, step));
        if (pass == 1 && (!sb.probe_cycle.exists(blocker) || sb.probe_cycle[blocker] >= taken[3]))
          fail($sformatf("grant sweep step %0d: the group in place 0 had not left when the fourth request came", step));
        offset = int'(sb.probe_cycle[row_a] - taken[3]);
        if (step > 0 && offset != previous + ((pass == 0) ? -1 : 1))
          fail($sformatf("grant sweep pass %0d, step %0d: first group left at %0d cycles from the fourth request, %0d in the step before",
                         pass, step, offset, previous));
        previous = offset;
        $display("test: grant sweep pass %0d, step %0d: fourth request %0d cycles after the third, first group out %0d cycles after it, longest wait %0d",
                 pass, step, taken[3] - taken[2], offset, worst);
      end
    end

    channels.frozen_channel[channel] = 1'b0;
    sb.resume_bound();
    stop_traffic();
    clear_probes();
  endtask

  // Slice 0 holds two groups of one row in bank 0, the older in place 1
  // and the younger in place 0, while the top cannot take the older one.
  // Their channel has its credits spent and held, a group of another row
  // waits in the slot and a third holds the refusal record. When the
  // credits return, the offer turn reaches place 0 before place 1, so a
  // younger group that did not wait for its row would leave first. Both
  // groups carry the same three lines.
  task automatic row_turn_case();
    int port = 0;
    int channel = 3;
    int other_channel = 1;
    int waited;
    logic [39:0] stored;
    logic [39:0] recorded;
    logic [39:0] blocker;
    logic [39:0] row_line;
    longint taken;

    $display("test: two groups of one row in slice 0, bank 0, younger in place 0, channel %0d held", channel);
    wait_delivered(3000, "before the row turn case");
    write_register(REG_BATCH, 32'd3);
    write_register(REG_AGE, {6'd0, 10'(SWEEP_AGE), 6'd0, 10'(SWEEP_AGE)});
    wait_credits_returned("row turn: credits not returned before the case");
    sb.probe_on = 1'b1;
    foreach (port_mode[p]) begin
      port_mode[p] = MODE_QUEUE;
      valid_pct[p] = 100;
      drop_pct[p] = 0;
    end
    traffic_on = 1'b1;

    // Spend the channel's credits from port 7 and hold them
    sb.suspend_bound();
    channels.frozen_channel[channel] = 1'b1;
    for (int n = 0; n < channels.limit; n++)
      port_queue[7].push_back({1'b1, 4'hF, 19'd0, line_on(32'h00D0_0000 + 32'(n / 3) * 32'h100, 0, 0, channel) + 40'(n % 3)});
    waited = 0;
    while ((sb.outstanding_port(7) != 0 || port_queue[7].size() != 0) && waited < 1000) begin
      @(negedge clk_mp);
      waited++;
    end
    if (channels.held(channel) != channels.limit)
      fail($sformatf("row turn: channel %0d holds %0d requests, expected all %0d credits spent",
                     channel, channels.held(channel), channels.limit));

    // Store one group in the slot and refuse a second, which takes the record
    // Then open the older group of the row in place 1 while a full group of
    // another row, for a free channel, holds place 0 and leaves. All of this
    // must happen before the stored group has waited long enough to reserve
    // the slice, which would hold the group in place 0 as well.
    stored = line_on(32'h00D8_0000, 5, 0, channel);
    recorded = line_on(32'h00D9_0000, 6, 0, channel);
    blocker = line_on(32'h00DA_0000, 0, 0, other_channel);
    row_line = line_on(32'h00DB_0000, 0, 0, channel);
    order_key = row_line[39:4];
    order_tags.delete();
    for (int i = 0; i < 3; i++) port_queue[port].push_back({1'b1, 4'hF, 19'd0, stored + 40'(i)});
    for (int i = 0; i < 3; i++) port_queue[port].push_back({1'b1, 4'hF, 19'd0, recorded + 40'(i)});
    port_queue[port].push_back({1'b1, 4'hF, 19'd0, blocker});
    port_queue[port].push_back({1'b1, 4'hF, 19'd0, row_line});
    for (int i = 1; i < 3; i++) port_queue[port].push_back({1'b1, 4'hF, 19'd0, blocker + 40'(i)});
    for (int i = 1; i < 3; i++) port_queue[port].push_back({1'b1, 4'hF, 19'd0, row_line + 40'(i)});
    wait_cycles(40);
    if (!sb.probe_cycle.exists(blocker))
      fail("row turn: the group in place 0 has not left");
    if (sb.probe_cycle.exists(row_line))
      fail("row turn: the older group left while its channel was held");

    // Open the younger group in place 0 and let it be refused a few times
    taken = sb.accepted_port[port];
    for (int i = 0; i < 3; i++) port_queue[port].push_back({1'b1, 4'hF, 19'd0, row_line + 40'(i)});
    wait_cycles(150);
    if (sb.accepted_port[port] != taken + 3)
      fail($sformatf("row turn: port %0d took %0d of the younger group's 3 requests", port, sb.accepted_port[port] - taken));

    // Return the credits and check the order of the two groups
    channels.frozen_channel[channel] = 1'b0;
    sb.resume_bound();
    wait_delivered(3000, "row turn");
    $display("test: row turn: key %09h left with tags %p", order_key, order_tags);
    if (order_tags.size() != 6)
      fail($sformatf("row turn: %0d requests of key %09h left, expected 6", order_tags.size(), order_key));
    for (int i = 1; i < order_tags.size(); i++)
      if (16'(order_tags[i] - order_tags[i - 1]) > 16'h7FFF)
        fail($sformatf("row turn: tag %0d left after tag %0d, the younger group of the row ahead of the older",
                       order_tags[i], order_tags[i - 1]));
    order_key = '1;
    stop_traffic();
    clear_probes();
  endtask

  // A row of its own for each request, chosen so that the key hashes to the
  // given channel under the active masks
  function automatic logic [39:0] line_on(logic [31:0] row_base, int bank, int column, int channel);
    logic [39:0] line;
    for (int r = 0; r < 4096; r++) begin
      line = {row_base + 32'(r), 4'(bank), 4'(column)};
      if (channel_of(line[39:4], sb.masks) == channel[2:0]) return line;
    end
    errors++;
    $display("error: no row above %08h hashes to channel %0d", row_base, channel);
    return line;
  endfunction

  // Check that a group left as one batch, its first request within the
  // given latency window
  task automatic check_batch(logic [39:0] line, int size, int low, int high, string what);
    int latency;
    if (!sb.probe_latency.exists(line)) begin
      fail($sformatf("%s: line %010h never left", what, line));
      return;
    end
    latency = sb.probe_latency[line];
    if (latency < low || latency > high)
      fail($sformatf("%s: line %010h left %0d cycles after its port took it, window %0d to %0d",
                     what, line, latency, low, high));
    for (int i = 1; i < size; i++) begin
      if (!sb.probe_cycle.exists(line + 40'(i)) || sb.probe_cycle[line + 40'(i)] != sb.probe_cycle[line] + i ||
          sb.probe_channel[line + 40'(i)] != sb.probe_channel[line])
        fail($sformatf("%s: line %010h did not follow line %010h in one batch", what, line + 40'(i), line));
    end
  endtask

  // Lone groups in every place of every slice. Each port fills the three
  // places of all 16 banks with pairs of one row, which only the random age
  // limit releases, then sends groups that fill to BATCH.max, then one
  // stream group. The ports move in step and each slot sends every port to
  // its own channel, so nothing is ahead of a group when it is released.
  // The slot gap varies to meet each channel at several points of its
  // window count.
  localparam int RANDOM_LIMIT = 240;
  localparam int STREAM_LIMIT = 400;

  task automatic age_window_case();
    logic [39:0] pairs[8][48];
    logic [39:0] triples[8][16];
    logic [39:0] streams[8];
    logic [39:0] line;
    int low[8];
    int high[8];
    int offset;

    $display("test: lone groups in every place, AGE stream %0d, random %0d, BATCH 3", STREAM_LIMIT, RANDOM_LIMIT);
    write_register(REG_BATCH, 32'd3);
    write_register(REG_AGE, {6'd0, 10'(RANDOM_LIMIT), 6'd0, 10'(STREAM_LIMIT)});
    sb.age_ceiling_cycles = age_ceiling(regs);
    sb.probe_on = 1'b1;
    for (int p = 0; p < 8; p++) begin
      port_mode[p] = MODE_QUEUE;
      valid_pct[p] = 100;
      drop_pct[p] = 0;
    end
    traffic_on = 1'b1;

    // Send pairs, three rows per bank
    for (int slot = 0; slot < 48; slot++) begin
      for (int p = 0; p < 8; p++) begin
        pairs[p][slot] = line_on(32'h0040_0000 + 32'(p) * 32'h2000 + 32'(slot) * 32'h40, slot % 16,
                                 2 + slot % 11, (p + slot) % 8);
        port_queue[p].push_back({1'b1, 4'hF, 19'd0, pairs[p][slot]});
      end
      wait_cycles(2);
      for (int p = 0; p < 8; p++) port_queue[p].push_back({1'b0, 4'hF, 19'd0, pairs[p][slot] + 40'd1});
      wait_cycles(1 + slot % 3);
    end
    wait_delivered(RANDOM_LIMIT + 400, "age windows");

    // Check the window of each pair and its spread on each channel
    for (int c = 0; c < 8; c++) begin
      low[c] = 1 << 20;
      high[c] = -1;
    end
    for (int p = 0; p < port_count; p++) begin
      for (int slot = 0; slot < 3 * bank_count; slot++) begin
        check_batch(pairs[p][slot], 2, RANDOM_LIMIT + 8, RANDOM_LIMIT + 12,
                    $sformatf("port %0d, bank %0d, place %0d", p, slot % 16, slot / 16));
        if (sb.probe_latency.exists(pairs[p][slot])) begin
          offset = sb.probe_latency[pairs[p][slot]] - RANDOM_LIMIT;
          if (offset < low[(p + slot) % 8]) low[(p + slot) % 8] = offset;
          if (offset > high[(p + slot) % 8]) high[(p + slot) % 8] = offset;
        end
      end
    end
    for (int c = 0; c < 8; c++) $display("test: channel %0d: lone groups left at limit + %0d to %0d", c, low[c], high[c]);

    // Release and the way to the channel are the same for every lone group,
    // so one offset must hold on every channel
    for (int c = 0; c < 8; c++)
      if (low[c] != high[c] || low[c] != low[0])
        fail($sformatf("channel %0d: lone groups left at limit + %0d to %0d, channel 0 at limit + %0d",
                       c, low[c], high[c], low[0]));

    // Send groups that fill to BATCH.max, each bank once
    for (int slot = 0; slot < bank_count; slot++) begin
      for (int p = 0; p < port_count; p++) begin
        triples[p][slot] = line_on(32'h0050_0000 + 32'(p) * 32'h2000 + 32'(slot) * 32'h40, slot, 3, (p + slot) % 8);
        for (int i = 0; i < 3; i++) port_queue[p].push_back({1'b1, 4'hF, 19'd0, triples[p][slot] + 40'(i)});
      end
      wait_cycles(6 + slot % 3);
    end
    wait_delivered(RANDOM_LIMIT + 400, "full groups");

    // A full group leaves before any age limit could release it
    for (int p = 0; p < port_count; p++)
      for (int slot = 0; slot < bank_count; slot++)
        check_batch(triples[p][slot], 3, 0, RANDOM_LIMIT, $sformatf("port %0d, bank %0d, full group", p, slot));

    // Send one stream group per port: the line after the last of a bank
    // opens the next row in bank 0
    for (int p = 0; p < port_count; p++) begin
      for (int r = 0; r < 4096; r++) begin
        line = {32'h0060_0000 + 32'(p) * 32'h2000 + 32'(r), 4'hF, 4'hF};
        if (channel_of(line[39:4], sb.masks) == 3'(p) && channel_of(line[39:4] + 36'd1, sb.masks) == 3'(p)) break;
      end
      streams[p] = line;
      port_queue[p].push_back({1'b1, 4'hF, 19'd0, line});
      port_queue[p].push_back({1'b1, 4'hF, 19'd0, line + 40'd1});
    end
    wait_delivered(STREAM_LIMIT + 400, "stream groups");
    for (int p = 0; p < port_count; p++) begin
      check_batch(streams[p], 1, RANDOM_LIMIT + 8, RANDOM_LIMIT + 12, $sformatf("port %0d, random group", p));
      check_batch(streams[p] + 40'd1, 1, STREAM_LIMIT + 8, STREAM_LIMIT + 12, $sformatf("port %0d, stream group", p));
    end

    sb.probe_on = 1'b0;
    sb.probe_cycle.delete();
    sb.probe_latency.delete();
    sb.probe_channel.delete();
    write_register(REG_BATCH, 32'd16);
  endtask

  // A head ends a bank below 15, so the line after it opens a group of its
  // own in the next bank of the same row. The head hashes to the given
  // channel, and the next line to that channel changed only by the step to
  // the next bank, so ports on distinct channels stay on distinct channels.
  function automatic logic [39:0] head_on(logic [31:0] row_base, int bank, int channel);
    logic [39:0] line;
    logic [2:0] next_channel;
    next_channel = channel[2:0] ^ channel_of(36'(bank % 16) ^ 36'((bank + 1) % 16), sb.masks);
    for (int r = 0; r < 4096; r++) begin
      line = {row_base + 32'(r), 4'(bank), 4'hF};
      if (channel_of(line[39:4], sb.masks) == channel[2:0] && channel_of(line[39:4] + 36'd1, sb.masks) == next_channel)
        return line;
    end
    errors++;
    $display("error: no head above %08h hashes to channel %0d", row_base, channel);
    return line;
  endfunction

  // Sixteen heads fill the stream table of each slice, then a seventeenth
  // replaces the least recently used entry. The line after each head then
  // opens a stream group, except after the first head. Hits do not replace
  // entries, so every other head is followed before the first.
  task automatic stream_table_case();
    logic [39:0] heads[8][17];
    logic [39:0] line;
    int head_of[18];
    bit stream[18];

    $display("test: stream table, sixteen heads and a seventeenth");
    sb.probe_on = 1'b1;
    for (int k = 0; k <= bank_count; k++)
      for (int p = 0; p < port_count; p++)
        heads[p][k] = head_on(32'h0068_0000 + 32'(p) * 32'h2000 + 32'(k) * 32'h40, k % 15, (p + k) % 8);

    // Send the sixteen heads
    for (int k = 0; k < bank_count; k++) begin
      for (int p = 0; p < port_count; p++) port_queue[p].push_back({1'b1, 4'hF, 19'd0, heads[p][k]});
      wait_cycles(6);
    end
    wait_delivered(RANDOM_LIMIT + 400, "stream heads");
    for (int p = 0; p < port_count; p++)
      for (int k = 0; k < bank_count; k++)
        check_batch(heads[p][k], 1, RANDOM_LIMIT + 8, RANDOM_LIMIT + 12, $sformatf("port %0d, head %0d", p, k));

    // Send the seventeenth head, then the line after each head
    head_of[0] = 16;
    stream[0] = 1'b0;
    for (int step = 1; step < 16; step++) begin
      head_of[step] = step;
      stream[step] = 1'b1;
    end
    head_of[16] = 16;
    stream[16] = 1'b1;
    head_of[17] = 0;
    stream[17] = 1'b0;
    for (int step = 0; step < bank_count + 2; step++) begin
      for (int p = 0; p < port_count; p++) begin
        line = heads[p][head_of[step]] + ((step == 0) ? 40'd0 : 40'd1);
        port_queue[p].push_back({1'b1, 4'hF, 19'd0, line});
      end
      wait_cycles(6);
    end
    wait_delivered(STREAM_LIMIT + 400, "lines after the heads");
    for (int p = 0; p < port_count; p++) begin
      for (int step = 0; step < bank_count + 2; step++) begin
        line = heads[p][head_of[step]] + ((step == 0) ? 40'd0 : 40'd1);
        if (stream[step])
          check_batch(line, 1, STREAM_LIMIT + 8, STREAM_LIMIT + 12, $sformatf("port %0d, stream after head %0d", p, head_of[step]));
        else
          check_batch(line, 1, RANDOM_LIMIT + 8, RANDOM_LIMIT + 12, $sformatf("port %0d, random group, step %0d", p, step));
      end
    end
    clear_probes();
  endtask

  // Stream groups in every place of every slice. Three requests of a row
  // fill a group that leaves at once, and the fourth, sent once that group
  // is granted, continues the stream and opens a group in the same place.
  // Earlier rounds hold the lower places of each bank, so round w places
  // its stream groups in place w.
  localparam int PLACE_STREAM_LIMIT = 1000;

  task automatic stream_place_case();
    logic [39:0] primers[8][48];

    $display("test: stream groups in every place, AGE stream %0d, random %0d", PLACE_STREAM_LIMIT, RANDOM_LIMIT);
    write_register(REG_BATCH, 32'd3);
    write_register(REG_AGE, {6'd0, 10'(RANDOM_LIMIT), 6'd0, 10'(PLACE_STREAM_LIMIT)});
    sb.probe_on = 1'b1;
    for (int slot = 0; slot < 3 * bank_count; slot++) begin
      for (int p = 0; p < port_count; p++) begin
        primers[p][slot] = line_on(32'h0070_0000 + 32'(p) * 32'h2000 + 32'(slot) * 32'h40, slot % 16, 12, (p + slot) % 8);
        for (int i = 0; i < 3; i++) port_queue[p].push_back({1'b1, 4'hF, 19'd0, primers[p][slot] + 40'(i)});
      end
      wait_cycles(12);
      for (int p = 0; p < port_count; p++) port_queue[p].push_back({1'b0, 4'hF, 19'd0, primers[p][slot] + 40'd3});
      wait_cycles(2);
    end
    wait_delivered(PLACE_STREAM_LIMIT + 400, "stream groups in every place");
    for (int p = 0; p < port_count; p++) begin
      for (int slot = 0; slot < 3 * bank_count; slot++) begin
        check_batch(primers[p][slot], 3, 0, RANDOM_LIMIT,
                    $sformatf("port %0d, bank %0d, place %0d, full group", p, slot % 16, slot / 16));
        check_batch(primers[p][slot] + 40'd3, 1, PLACE_STREAM_LIMIT + 8, PLACE_STREAM_LIMIT + 12,
                    $sformatf("port %0d, bank %0d, place %0d, stream group", p, slot % 16, slot / 16));
      end
    end
    clear_probes();
  endtask

  // A new row for a bank whose three places collect must release the
  // oldest group of the bank at once, and only that one. In round r, bank
  // B has its oldest group in place (B + r) % 3. Groups that fill to
  // BATCH.max clear the places below it, and two younger groups then take
  // the free places. The new rows follow bank by bank, each oldest group
  // on a channel of its own in its step.
  localparam int OLDEST_LIMIT = 600;
  localparam int OLDEST_BOUND = 40;

  task automatic oldest_case();
    logic [39:0] rows[8][16][6];
    int place;
    int younger[2];
    longint taken;
    longint left;

    $display("test: oldest group of a full bank in each place, AGE random %0d", OLDEST_LIMIT);
    write_register(REG_BATCH, 32'd3);
    write_register(REG_AGE, {6'd0, 10'(OLDEST_LIMIT), 6'd0, 10'(PLACE_STREAM_LIMIT)});
    sb.probe_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < port_count; p++)
        for (int bank = 0; bank < bank_count; bank++)
          for (int i = 0; i < 6; i++)
            rows[p][bank][i] = line_on(32'h0078_0000 + 32'(p) * 32'h2000 + 32'(round) * 32'h800 + 32'(bank) * 32'h80 +
                                       32'(i) * 32'h10, bank, 0, (p + bank) % 8);

      // Open rows 0 to 2, or 0 and 1 where the oldest is in place 1
      for (int bank = 0; bank < bank_count; bank++) begin
        place = (bank + round) % 3;
        for (int i = 0; i < ((place == 1) ? 2 : 3); i++)
          for (int p = 0; p < port_count; p++) port_queue[p].push_back({1'b1, 4'hF, 19'd0, rows[p][bank][i]});
      end
      wait_cycles(60);

      // Fill the groups below the oldest so that they leave
      for (int bank = 0; bank < bank_count; bank++) begin
        place = (bank + round) % 3;
        for (int i = 0; i < place; i++)
          for (int k = 1; k < 3; k++)
            for (int p = 0; p < port_count; p++) port_queue[p].push_back({1'b1, 4'hF, 19'd0, rows[p][bank][i] + 40'(k)});
      end
      wait_cycles(80);

      // Open rows 3 and 4 in the free places
      for (int bank = 0; bank < bank_count; bank++) begin
        if ((bank + round) % 3 == 0) continue;
        for (int i = 3; i < 5; i++)
          for (int p = 0; p < port_count; p++) port_queue[p].push_back({1'b1, 4'hF, 19'd0, rows[p][bank][i]});
      end
      wait_cycles(60);

      // Send row 5 to each bank in turn
      for (int bank = 0; bank < bank_count; bank++) begin
        for (int p = 0; p < port_count; p++) port_queue[p].push_back({1'b1, 4'hF, 19'd0, rows[p][bank][5]});
        wait_cycles(12);
      end
      wait_delivered(OLDEST_LIMIT + 400, "oldest groups");

      // Check that only the oldest group left with the new row
      for (int p = 0; p < port_count; p++) begin
        for (int bank = 0; bank < bank_count; bank++) begin
          place = (bank + round) % 3;
          for (int i = 0; i < place; i++)
            check_batch(rows[p][bank][i], 3, 0, OLDEST_LIMIT, $sformatf("port %0d, bank %0d, full group", p, bank));
          if (!sb.probe_cycle.exists(rows[p][bank][place]) || !sb.probe_cycle.exists(rows[p][bank][5])) begin
            fail($sformatf("port %0d, bank %0d: oldest group or new row never left", p, bank));
            continue;
          end
          taken = sb.probe_cycle[rows[p][bank][5]] - sb.probe_latency[rows[p][bank][5]];
          left = sb.probe_cycle[rows[p][bank][place]];
          if (left < taken || left > taken + OLDEST_BOUND)
            fail($sformatf("port %0d, bank %0d: oldest group in place %0d left %0d cycles after the new row, bound %0d",
                           p, bank, place, left - taken, OLDEST_BOUND));
          younger = (place == 0) ? '{1, 2} : '{3, 4};
          foreach (younger[j]) begin
            if (sb.probe_latency.exists(rows[p][bank][younger[j]]) && sb.probe_latency[rows[p][bank][younger[j]]] < OLDEST_LIMIT)
              fail($sformatf("port %0d, bank %0d: younger group left after %0d cycles, before its age limit of %0d",
                             p, bank, sb.probe_latency[rows[p][bank][younger[j]]], OLDEST_LIMIT));
          end
        end
      end
      clear_probes();
      sb.probe_on = 1'b1;
    end
    clear_probes();
  endtask

  task automatic clear_probes();
    sb.probe_on = 1'b0;
    sb.probe_cycle.delete();
    sb.probe_latency.delete();
    sb.probe_channel.delete();
  endtask

  // Groups that only age can release. Each port sends one request every 20
  // to 60 cycles, a light load.
  task automatic test_age();
    logic [39:0] line;
    longint write_cycle;

    write_register(REG_AGE, 32'h0010_0028);
    sb.age_ceiling_cycles = age_ceiling(regs);
    $display("test: trickle with AGE stream 40, random 16");

    // Up to three rows per bank and port, one request every 20 to 60 cycles
    for (int step = 0; step < 40; step++) begin
      for (int p = 0; p < 8; p++) begin
        line = {32'h0020_0000 + 32'(p * 64) + 32'(random_below(3)), 4'(random_below(16)), 4'(random_below(16))};
        if (random_below(4) == 0 && stream_count[p] != 0) line = stream_base[p] + 40'd1;
        port_queue[p].push_back({1'b0, 4'hF, 19'd0, line});
        stream_base[p] = line;
        stream_count[p] = 1;
      end
      for (int p = 0; p < 8; p++) begin
        port_mode[p] = MODE_QUEUE;
        valid_pct[p] = 100;
      end
      traffic_on = 1'b1;
      wait_cycles(20 + random_below(40));
    end
    wait_delivered(1000, "age trickle");
    $display("test: longest wait %0d cycles", sb.max_latency);
    age_window_case();
    stream_table_case();
    stream_place_case();
    oldest_case();

    // Lowering the limit releases groups that are already past it
    $display("test: AGE lowered with old groups open");
    write_register(REG_AGE, 32'h03E8_03E8);
    sb.age_ceiling_cycles = age_ceiling(regs);
    for (int p = 0; p < 8; p++)
      for (int b = 0; b < 6; b++)
        port_queue[p].push_back({1'b1, 4'hF, 19'd0, 32'h0030_0000 + 32'(p * 16 + b), 4'(b), 4'(p)});
    wait_cycles(300);
    if (sb.outstanding() == 0) fail("groups released before their age limit of 1000");
    write_cycle = cycle;
    write_register(REG_AGE, 32'h0010_0010);
    wait_delivered(200, "AGE lowered");
    $display("test: old groups out %0d cycles after the write began", cycle - write_cycle);
    stop_traffic();

    // A write taken as draining starts, on the port named by the seed
    power_down_race(seed % 8);
  endtask

  // Fill every descriptor place of slice 0 while the channels hold their
  // credits. Ready counts the request in the input register and one more
  // transfer, so the port may close with up to FILL_SLACK places free.
  localparam int STORE_PLACES = 512;
  localparam int FILL_SLACK = 3;

  // Spend every credit with single requests, each port on its own channel
  task automatic spend_credits();
    int quiet = 0;
    int waited = 0;

    while (channels.total_held() != 0 && waited < 1000) begin
      @(negedge clk_mp);
      waited++;
    end
    sb.suspend_bound();
    channels.frozen = 1'b1;
    write_register(REG_BATCH, 32'd1);
    for (int c = 0; c < port_count; c++) begin
      fill_channel(c, c, channels.limit);
      port_mode[c] = MODE_QUEUE;
      valid_pct[c] = 100;
      drop_pct[c] = 0;
    end
    traffic_on = 1'b1;
    waited = 0;
    while ((quiet < 64 || !queues_empty()) && waited < 3000) begin
      @(negedge clk_mp);
      quiet = (ch_valid == 8'h0) ? quiet + 1 : 0;
      waited++;
    end
    if (sb.outstanding() != 0) fail($sformatf("%0d requests left inside after spending the credits", sb.outstanding()));
    write_register(REG_BATCH, 32'd16);
  endtask

  // Rows of 16 lines over all banks, so at most three groups share a bank
  task automatic fill_store(string what);
    int quiet = 0;
    int waited = 0;
    int held;

    $display("test: fill slice 0 (%s)", what);
    spend_credits();
    for (int n = 0; n < STORE_PLACES + 48; n++)
      port_queue[0].push_back({1'b1, 4'hF, 19'd0, 32'h0090_0000 + 32'(n / 16), 4'(n / 16), 4'(n)});
    port_mode[0] = MODE_QUEUE;
    valid_pct[0] = 100;
    while (quiet < 200 && waited < 4000) begin
      @(negedge clk_mp);
      quiet = (l2_ready[0] === 1'b0) ? quiet + 1 : 0;
      waited++;
    end
    held = sb.outstanding_port(0);
    $display("test: slice 0 holds %0d requests with port 0 closed for %0d cycles", held, quiet);
    if (held > STORE_PLACES || held < STORE_PLACES - FILL_SLACK)
      fail($sformatf("%s: port 0 closed with %0d requests inside, expected %0d to %0d", what, held,
                     STORE_PLACES - FILL_SLACK, STORE_PLACES));
  endtask

  task automatic release_store(string what);
    channels.frozen = 1'b0;
    wait_delivered(4000, what);
    stop_traffic();
    sb.resume_bound();
  endtask

  // Fill slice 0 and drain it, then fill it again and reset clk_mp with it
  // full while the other ports send, then fill it once more
  task automatic store_fill_case();
    stop_traffic();
    wait_delivered(3000, "before the store fill");
    fill_store("empty slice");
    release_store("store fill");

    fill_store("before a clk_mp reset");
    pool_rows = 6;
    pool_banks = 3;
    for (int p = 1; p < port_count; p++) begin
      port_mode[p] = MODE_RANDOM;
      valid_pct[p] = 80;
    end
    wait_cycles(50);
    pulse_reset_mp();

    // Keep offering across the first cycles after the pulse
    wait_cycles(2);
    stop_traffic();
    port_queue[0].delete();
    channels.frozen = 1'b0;
    wait_ready(8'hFF, 400, "after the clk_mp reset pulse with slice 0 full");
    check_status_on("after the clk_mp reset pulse");
    sb.resume_bound();

    fill_store("after a clk_mp reset");
    release_store("store fill after the reset");
  endtask

  // clk_mp reset with the drain bit set, every port offering in every
  // cycle. The ports must stay closed until the bit is cleared.
  task automatic drained_reset_case();
    longint taken_before;

    $display("test: clk_mp reset with the drain bit set");
    drain_and_offer("drained clk_mp reset");
    taken_before = sb.accepted_total;
    wait_cycles(50);
    reset_mp(10);
    wait_cycles(400);
    check_status_on("after the drained clk_mp reset");
    reopen_after_drain(taken_before, "after the drained clk_mp reset");
  endtask

  // clk_mp resets with written masks active, every port offering keys
  // whose channel differs under the reset masks. No request may be taken
  // under the reset masks while the written ones are loaded again. The
  // masks come back from clk_reg either while the slices are still in
  // power-up or after it, depending on the clk_reg phase, so the release is
  // stepped by one clk_mp cycle over a whole clk_reg period.
  task automatic mask_reset_case();
    int phase_steps = 9;
    masks_t next;
    logic [31:0] status;

    $display("test: clk_mp reset with written hash masks");
    stop_traffic();
    wait_delivered(2000, "before the clk_mp reset with written masks");
    next[0] = 36'h0_F0F0_F0F1;
    next[1] = 36'h3_0000_F0F2;
    next[2] = 36'h5_555A_AAA4;
    write_masks(next);
    read_status(status);
    if (!status[STATUS_MASKS_ACTIVE]) fail($sformatf("STATUS %08h: written masks not active", status));
    for (int p = 0; p < port_count; p++) scatter(p, -1, 1'b1, 100);
    wait_cycles(200);
    for (int step = 0; step < phase_steps; step++) begin
      @(posedge clk_reg);
      wait_cycles(step);
      reset_mp(10);
      wait_ready(8'hFF, 400, "after the clk_mp reset with written masks");
      wait_cycles(150);
    end
    stop_traffic();
    wait_delivered(2000, "after the clk_mp reset with written masks");
    check_status_on("after the clk_mp reset with written masks");
    check_all_registers();
  endtask

  // clk_mp reset alone in mid-traffic. Eight ports offer 70 to 100% on 18
  // rows, a high load.
  task automatic test_mp_reset();
    longint release_cycle = 0;

    write_register(REG_CREDIT, 32'd24);
    write_register(REG_BATCH, 32'd8);
    pool_rows = 6;
    pool_banks = 3;
    set_traffic(MODE_RANDOM, 80);
    wait_cycles(800);

    // A configuration write during the reset waits for its end. The pin
    // falls inside a cycle with that write pending, so the outputs must fall
    // before the next edge.
    fork
      begin
        wait (reg_req === 1'b1);
        reset_mp_in_transfer(40);
        release_cycle = cycle;
      end
      begin
        write_register(REG_AGE, 32'h0030_0080);
        if (release_cycle == 0) fail("AGE write acknowledged while clk_mp was in reset");
      end
      begin
        wait_cycles(1);
        set_traffic(MODE_RANDOM, 100);
      end
    join
    if (regs.age != 32'h0030_0080) fail("AGE write during clk_mp reset was lost");
    wait_ready(8'hFF, 400, "after clk_mp reset");
    $display("test: ports open %0d cycles after the reset", cycle - release_cycle);
    check_status_on("after clk_mp reset");
    check_all_registers();
    set_traffic(MODE_RANDOM, 70);
    wait_cycles(1200);
    stop_traffic();
    store_fill_case();
    drained_reset_case();
    mask_reset_case();
  endtask

  // clk_reg reset alone in mid-traffic. Four full-rate streams and four
  // random ports on a few rows give a high load.
  task automatic test_reg_reset();
    logic [31:0] data;

    write_register(REG_AGE, 32'h0020_0050);
    write_register(REG_BATCH, 32'd12);
    start_streams();
    for (int p = 4; p < 8; p++) port_mode[p] = MODE_RANDOM;
    pool_rows = 5;
    wait_cycles(500);

    reset_reg_at_ack(3);
    check_register(REG_AGE);
    check_all_registers();
    check_status_on("after clk_reg reset");
    wait_cycles(500);

    // Read in the first cycle after a pulse that holds no clk_reg edge
    pulse_reset_reg();
    check_register(REG_AGE);
    check_all_registers();
    check_status_on("after the clk_reg reset pulse");
    wait_cycles(300);

    // Hold credits so that a mask change stays pending across the reset
    $display("test: clk_reg reset during a pending mask change");
    sb.suspend_bound();
    channels.frozen = 1'b1;
    wait_cycles(60);
    write_mask(8'h08, 32'h0000_0123, 0);
    read_status(data);
    if (data[STATUS_MASKS_ACTIVE] !== 1'b0 && sb.outstanding() != 0)
      fail($sformatf("STATUS %08h: masks active with requests held inside", data));
    reset_reg(2);
    check_register(8'h08);
    read_status(data);
    if (data[STATUS_MASKS_ACTIVE] !== 1'b0 && sb.outstanding() != 0)
      fail($sformatf("STATUS %08h after clk_reg reset: pending mask change lost", data));
    check_all_registers();
    channels.frozen = 1'b0;
    finish_mask_change(400);
    sb.resume_bound();
    wait_cycles(800);
    stop_traffic();
  endtask

  // Power-down and power-up in mid-stream. Full-rate streams, then one
  // slice at a time at full rate onto one channel, a high load.
  task automatic test_power();
    logic [31:0] status;

    start_streams();
    wait_cycles(500);
    power_down("mid-stream");

    // Registers stay reachable while the slices are off
    read_status(status);
    if (status[STATUS_POWERED] !== 1'b0) fail($sformatf("STATUS %08h while off", status));
    if (status[STATUS_CONFIGURED] !== 1'b1) fail($sformatf("STATUS %08h: configuration lost while off", status));
    check_all_registers();

    // Masks load at once while off
    write_mask(8'h0A, 32'h0000_0242, 6);
    write_mask(8'h0B, 32'h0000_0001, 6);

    // The power state survives clk_reg resets with pwr_off_req and
    // pwr_sw_good both high. Both port registers fall and rise together,
    // which must not start a power-up.
    for (int pulse = 0; pulse < 4; pulse++) begin
      reset_reg(2 + pulse);
      check_register(8'h0B);
      repeat (6) @(negedge clk_reg);
      if (pwr_off_ack !== 1'b1) fail("pwr_off_ack not restored after clk_reg reset while off");
      read_status(status);
      if (status[STATUS_POWERED] !== 1'b0) fail($sformatf("STATUS %08h: powered after clk_reg reset while off", status));
      repeat (10) @(negedge clk_reg);
      if (pwr_off_ack !== 1'b1) fail("pwr_off_ack fell after clk_reg reset while off");
    end

    // The board removes VDD_SW and brings it back
    @(negedge clk_reg);
    pwr_sw_good = 1'b0;
    wait_cycles(200);
    power_up("mid-stream");
    wait_ready(8'hFF, 400, "after power-up");
    check_status_on("after power-up");
    wait_cycles(600);

    // Make each slice in turn the only one with work, behind a slow channel
    for (int victim = 0; victim < 8; victim++) begin
      stop_traffic();
      port_queue[victim].delete();
      fill_channel(victim, victim, 60);
      port_mode[victim] = MODE_QUEUE;
      valid_pct[victim] = 100;
      channels.slow_pct[victim] = 85;
      sb.suspend_bound();
      wait_cycles(80);
      power_down($sformatf("slice %0d drains last", victim));
      channels.slow_pct[victim] = 0;
      power_up($sformatf("slice %0d drained last", victim));
      wait_ready(8'hFF, 400, "after power-up");
      sb.resume_bound();
    end

    // A write taken as draining starts, on the port named by the seed
    power_down_race(seed % 8);

    // Power-down from idle, with writes arriving as draining starts
    $display("test: power-down from idle");
    stop_traffic();
    wait_delivered(1000, "before idle power-down");
    for (int p = 0; p < 8; p++) port_mode[p] = MODE_QUEUE;
    fork
      power_down("idle");
      for (int p = 0; p < 8; p++) begin
        port_queue[p].push_back({1'b1, 4'h3, 19'd0, 40'h00_00A0_0000 + 40'(p * 4096)});
        wait_cycles(5);
      end
    join
    wait_cycles(100);
    power_up("idle");
    wait_delivered(1000, "after idle power-down");
    stop_traffic();
    drained_power_case();
  endtask

  // Power-down and power-up with the drain bit set, every port offering in
  // every cycle. The ports must stay closed until the bit is cleared.
  task automatic drained_power_case();
    longint taken_before;

    $display("test: power-down and power-up with the drain bit set");
    drain_and_offer("drained power-down");
    taken_before = sb.accepted_total;
    wait_cycles(50);
    power_down("drain bit set");
    wait_cycles(100);
    power_up("drain bit set");
    wait_cycles(400);
    reopen_after_drain(taken_before, "after the drained power-up");
  endtask

  // Mask changes under traffic. Eight ports at 70% on three lines of a few
  // rows give a high load.
  task automatic test_masks();
    masks_t next;

    pool_rows = 3;
    pool_banks = 2;
    pool_lines = 3;
    set_traffic(MODE_RANDOM, 70);
    start_streams();
    for (int p = 2; p < 8; p++) port_mode[p] = MODE_RANDOM;
    for (int p = 0; p < 8; p++) valid_pct[p] = 70;
    wait_cycles(400);

    $display("test: mask change under traffic");
    next[0] = 36'h0_0000_0231;
    next[1] = 36'h0_0001_0412;
    next[2] = 36'h1_0000_0884;
    write_masks(next);
    wait_cycles(300);
    next[0] = 36'h8_0000_0111;
    next[1] = 36'h0_0000_0222;
    next[2] = 36'h0_0000_0444;
    write_mask(8'h09, 32'h8, 400);
    write_mask(8'h08, 32'h111, 400);
    wait_cycles(300);

    // Use every key bit in every mask over two changes
    for (int shift = 0; shift < 6; shift += 3) begin
      $display("test: masks of all key bits but one");
      for (int k = 0; k < 3; k++) next[k] = 36'hF_FFFF_FFFF ^ (36'h1 << (k + shift));
      write_masks(next);
      wait_cycles(300);
    end

    stop_traffic();
  endtask

  // Run BIST from drained ports and compare bist_fail
  task automatic run_bist(logic [7:0] expected, string what);
    logic [31:0] status;

    $display("test: memory BIST (%s)", what);
    drain_all("BIST");
    write_register(REG_CTRL, 32'h3);
    wait_status(32'h0000_FF00, 32'h0000_FF00, 600, {what, ": BIST done"}, status);
    $display("test: BIST done, STATUS %08h at cycle %0d (%0.1f ns), expected fail %02h", status, cycle, $realtime,
             expected);
    if (status[23:16] !== expected) fail($sformatf("%s: BIST fail %02h, expected %02h", what, status[23:16], expected));
    if (status[7:0] !== 8'hFF) fail($sformatf("%s: STATUS idle %02h during BIST", what, status[7:0]));
    write_register(REG_CTRL, 32'h1);
    wait_status(32'h00FF_FF00, 32'h0, 6, {what, ": BIST cleared"}, status);
    undrain();
    wait_ready(8'hFF, 200, {what, ": after BIST"});
    check_status_on({what, ": after BIST"});
  endtask

  // Memory BIST from the register port, between bursts of traffic. Eight
  // ports at 80% on a few rows give a high load. The first BIST runs on
  // fault-free memories and must pass in every slice. The faults appear at
  // +sram_fault_from_ns, and a second BIST must then fail in exactly the
  // faulty slices.
  task automatic test_bist();
    logic [7:0] faulty = 8'h0;
    int         slice;
    real        fault_from_ns = 0.0;

    // Slices whose SRAM model carries a coupling fault
    if ($value$plusargs("sram_fault_rise=%d", slice)) faulty[slice] = 1'b1;
    if ($value$plusargs("sram_fault_fall=%d", slice)) faulty[slice] = 1'b1;
    void'($value$plusargs("sram_fault_from_ns=%f", fault_from_ns));
    $display("test: faulty memories in slices %02h from %0.1f ns", faulty, fault_from_ns);

    pool_rows = 5;
    pool_banks = 2;
    set_traffic(MODE_RANDOM, 80);
    wait_cycles(400);

    run_bist(8'h00, "fault-free");
    if (faulty != 8'h0 && $realtime >= fault_from_ns)
      fail($sformatf("fault-free BIST ended at %0.1f ns, not before the faults at %0.1f ns", $realtime, fault_from_ns));
    wait_cycles(600);

    // Keep the traffic going until the faults are in place
    while ($realtime < fault_from_ns) @(negedge clk_mp);
    wait_cycles(100);

    run_bist(faulty, "faulty");
    wait_cycles(600);
    stop_traffic();
  endtask

  // Each port interleaves five sequential streams in a bank of its own.
  // The fifth row releases the oldest group, and the request then waits in
  // the skid buffer with the port closed until a row is free a few cycles
  // later, so each request costs a handful of cycles. At least one request
  // in ten cycles is expected on every port. Every port offers a request in
  // every cycle, so the load counts as high although the ports slow down.
  task automatic test_five_rows();
    real rate;
    for (int p = 0; p < 8; p++) begin
      five_bank[p] = 4'(p * 2 + 1);
      stream_count[p] = 0;
    end
    set_traffic(MODE_FIVE, 100);
    wait_cycles(300);
    sb.start_window();
    wait_cycles(1200);
    sb.stop_window();
    rate = sb.window_accept_pct(8);
    $display("FIGURE five_rows_rate_pct %0.1f", rate);
    if (rate < 10.0) fail($sformatf("five-row rate %0.1f%% below 10%%", rate));
    stop_traffic();
  endtask

  // Masks that give each batch of a stream an unrelated channel. Every port
  // offers a request in every cycle, so the channels are offered about 100%
  // and the any-load bound applies.
  // Collisions between slices cost throughput, so only a floor of 40% is
  // checked to catch a stalled arbiter.
  task automatic test_random_hash();
    masks_t next;
    real throughput;
    next[0] = 36'h5_A3C9_6E17;
    next[1] = 36'hC_3F05_A9D2;
    next[2] = 36'h9_6B7E_1C45;
    write_masks(next);
    channels.latency = 3;
    start_streams();
    wait_cycles(400);
    sb.start_window();
    wait_cycles(2000);
    sb.stop_window();
    throughput = sb.window_throughput_pct();
    $display("FIGURE random_channel_throughput_pct %0.1f", throughput);
    $display("test: accepted %0.1f%% of port-cycles", sb.window_accept_pct(8));
    if (throughput < 40.0) fail($sformatf("random-channel throughput %0.1f%% below 40%%", throughput));
    stop_traffic();
    starve_case();
    one_channel_rows_case();
  endtask

  // Ports 0 to 3 send single-request rows for channel 0 and ports 4 to 7
  // rows for any channel, all at full rate, with credits back in the next
  // cycle, for 25,000 cycles. Every request must leave within the latency
  // bound, which is longer than the traffic, and all must be delivered.
  task automatic one_channel_rows_case();
    int traffic_cycles = 25000;
    int report_every = 5000;

    $display("test: full-rate single-request rows for %0d cycles, ports 0 to 3 on channel 0", traffic_cycles);
    wait_delivered(3000, "before the one-channel rows");
    channels.latency = 1;
    for (int p = 0; p < port_count; p++) scatter(p, p < 4 ? 0 : -1, 1'b0, 100);
    for (int step = 0; step < traffic_cycles; step += report_every) begin
      wait_cycles(traffic_cycles - step < report_every ? traffic_cycles - step : report_every);
      $display("test: cycle %0d, %0d requests inside, longest wait so far %0d cycles", cycle, sb.outstanding(),
               sb.max_latency);
    end
    stop_traffic();
    wait_delivered(age_ceiling(regs) + AGE_SLACK_ANY, "one-channel rows");
  endtask

  // Port 0 sends one request for channel 2, then streams full groups to
  // channel 5, while port 1 streams full groups to channel 2 eight cycles
  // later. Slice 0 and channel 2 then free at different times, and the
  // single request waits in the top until its channel reserves slice 0.
  // With credits back in the cycle after each request, a stored batch is
  // granted within STORED_GRANT_LIMIT cycles, which adds to the age limit,
  // 2 cycles from release to offer and 5 from grant to the channel. Both
  // channels are offered every cycle, so only the any-load bound applies
  // to the stream requests.
  task automatic starve_case();
    localparam int WAITING = 2;
    localparam int STREAMED = 5;
    logic [39:0] single_line;
    int bound;
    int busy_waiting = 0;
    int busy_streamed = 0;

    $display("test: one batch behind two channels that keep its slice busy");
    wait_delivered(3000, "before the starvation case");
    write_masks(high_masks());
    channels.latency = 1;

    single_line = line_for(WAITING, 16'h0C3C, 7, 3);
    sb.watch_line = single_line;
    sb.watch_latency = -1;
    send_one(0, single_line, "starvation");
    start_stream(0, line_for(STREAMED, 16'h4000, 0, 0));
    wait_cycles(8);
    start_stream(1, line_for(WAITING, 16'h5000, 0, 0));
    for (int i = 0; i < 1500; i++) begin
      @(negedge clk_mp);
      busy_waiting += ch_valid[WAITING];
      busy_streamed += ch_valid[STREAMED];
    end
    stop_traffic();
    wait_delivered(3000, "starvation");

    bound = age_ceiling(regs) + 2 + STORED_GRANT_LIMIT + 5;
    $display("test: channels %0d and %0d busy %0.1f%% and %0.1f%% of 1500 cycles", WAITING, STREAMED,
             100.0 * busy_waiting / 1500.0, 100.0 * busy_streamed / 1500.0);
    $display("test: single request waited %0d cycles, bound %0d", sb.watch_latency, bound);
    if (busy_waiting < 1200 || busy_streamed < 1200)
      fail("starvation case: the streams did not keep both channels busy");
    if (sb.watch_latency < 0 || sb.watch_latency > bound)
      fail($sformatf("single request starved: waited %0d cycles, bound %0d", sb.watch_latency, bound));
    write_masks(masks_of(reset_regs()));
  endtask

  // Register refusals, then full batches on 16 credits. Each port sends 64
  // requests to a bank of its own, and the eight keys spread over the
  // channels, so the load stays just under 75%.
  task automatic test_limits();
    logic [31:0] data;
    logic [7:0] unlisted[7] = '{8'h05, 8'h07, 8'h0E, 8'h11, 8'h3F, 8'h80, 8'hFF};

    $display("test: register refusals");
    write_register(REG_CREDIT, 32'd15);
    check_register(REG_CREDIT);
    write_register(REG_CREDIT, 32'd0);
    check_register(REG_CREDIT);
    write_register(REG_CREDIT, 32'd127);
    check_register(REG_CREDIT);
    write_register(REG_CREDIT, 32'd16);
    check_register(REG_CREDIT);
    write_register(REG_BATCH, 32'd0);
    check_register(REG_BATCH);
    write_register(REG_BATCH, 32'd17);
    check_register(REG_BATCH);
    write_register(REG_BATCH, 32'd31);
    check_register(REG_BATCH);
    write_register(REG_BATCH, 32'd1);
    check_register(REG_BATCH);
    write_register(REG_BATCH, 32'd16);
    check_register(REG_BATCH);
    write_register(REG_AGE, 32'h0);
    check_register(REG_AGE);
    write_register(REG_AGE, 32'h0030_0000);
    check_register(REG_AGE);
    write_register(REG_AGE, 32'h0000_0050);
    check_register(REG_AGE);
    write_register(REG_AGE, 32'h03FF_03FF);
    check_register(REG_AGE);
    write_register(REG_AGE, 32'h0040_0100);
    check_register(REG_AGE);
    foreach (unlisted[i]) begin
      write_register(unlisted[i], 32'hFFFF_FFFF);
      check_register(unlisted[i]);
    end
    write_register(REG_ID, 32'h0);
    check_register(REG_ID);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    check_status_on("after STATUS write");

    // CREDIT takes effect at the next clk_mp reset
    reset_mp(4);
    wait_ready(8'hFF, 400, "after clk_mp reset");
    channels.latency = 12;
    sb.segment_limit = 16;

    $display("test: partial-sector writes to one row, BATCH 16, CREDIT 16");
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 8; p++) begin
        for (int i = 0; i < 64; i++)
          port_queue[p].push_back({1'b1, 4'(1 << (i % 4)) | 4'(round * (i % 2)), 19'd0,
                                   32'h0050_0000 + 32'(p % 4), 4'(p), 4'(i % 16)});
        port_mode[p] = MODE_QUEUE;
        valid_pct[p] = (round == 0) ? 100 : 60;
      end
      traffic_on = 1'b1;
      wait_delivered(6000, "partial-sector writes");
    end
    $display("test: largest run of one key on a channel: %0d", sb.max_segment);
    stop_traffic();
    batch_length_case();
  endtask

  // Each port sends one row of its own, on its own channel, one request
  // every other cycle, for every BATCH.max with bit 2 set. A group then
  // fills long before its age limit, and a batch ends well before the next
  // group of the row fills, so every run of the key on the channel is one
  // batch and must hold exactly BATCH.max requests.
  localparam int BATCH_GROUPS = 4;

  task automatic batch_length_case();
    int sizes[8] = '{4, 5, 6, 7, 12, 13, 14, 15};
    logic [39:0] row_line[8];
    int size;

    write_register(REG_AGE, 32'h0100_0100);
    foreach (sizes[n]) begin
      size = sizes[n];
      $display("test: one row per port at half rate, BATCH %0d", size);
      write_register(REG_BATCH, 32'(size));
      wait_delivered(2000, "before the batch length case");
      run_lengths.delete();
      run_watch = 1'b1;
      for (int p = 0; p < port_count; p++) begin
        row_line[p] = line_on(32'h0052_0000 + 32'(n) * 32'h1000 + 32'(p) * 32'h100, p, 0, p);
        port_mode[p] = MODE_QUEUE;
        valid_pct[p] = 100;
        drop_pct[p] = 0;
      end
      traffic_on = 1'b1;
      for (int i = 0; i < BATCH_GROUPS * size; i++) begin
        for (int p = 0; p < port_count; p++)
          port_queue[p].push_back({1'b1, 4'hF, 19'd0, row_line[p] + 40'(i % 16)});
        wait_cycles(2);
      end
      wait_delivered(2000, "batch length");
      wait_cycles(2);
      run_watch = 1'b0;

      // Check every batch of every port
      for (int p = 0; p < port_count; p++) begin
        if (!run_lengths.exists(row_line[p][39:4])) begin
          fail($sformatf("BATCH %0d: no batch of port %0d seen", size, p));
          continue;
        end
        if (run_lengths[row_line[p][39:4]].size() != BATCH_GROUPS ||
            run_lengths[row_line[p][39:4]].sum() with (int'(item != size)) != 0)
          fail($sformatf("BATCH %0d: port %0d sent %0d requests of key %09h in batches of %p, expected %0d of %0d",
                         size, p, BATCH_GROUPS * size, row_line[p][39:4], run_lengths[row_line[p][39:4]],
                         BATCH_GROUPS, size));
      end
    end
    stop_traffic();
    write_register(REG_BATCH, 32'd16);
  endtask

  // Run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 1);
    channels.random_state = 32'h2545_f491 ^ (seed * 32'h0001_0003 + 7);
    $display("test: %s, seed %0d, clk_mp period %0.3f ns", test_name, seed, period_mp);

    fork
      begin
        #(watchdog_ns);
        $display("error: watchdog expired at cycle %0d", cycle);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    reset_both();
    if ($test$plusargs("trace")) begin
      fork
        forever begin
          @(negedge clk_mp);
          $display("trace %0d rst %b%b ready %02h valid %02h ch %02h credit %02h ack %b", cycle, rst_mp_n, rst_reg_n,
                   l2_ready, l2_valid, ch_valid, ch_credit, reg_ack);
        end
      join_none
    end
    wait_ready(8'hFF, 400, "after reset");
    check_status_on("after reset");
    if (sb.masks != masks_of(regs)) fail("mask model out of step");

    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "order":       test_order();
      "age":         test_age();
      "mp_reset":    test_mp_reset();
      "reg_reset":   test_reg_reset();
      "power":       test_power();
      "masks":       test_masks();
      "bist":        test_bist();
      "five_rows":   test_five_rows();
      "random_hash": test_random_hash();
      "limits":      test_limits();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
    sb.report_latency();

    $display("summary: %0d accepted, %0d delivered, %0d discarded by reset, longest wait %0d cycles, %0d cycles",
             sb.accepted_total, sb.delivered_total, sb.discarded_total, sb.max_latency, cycle);
    for (int p = 0; p < 8; p++)
      $display("summary: port %0d: %0d accepted, longest wait %0d cycles", p, sb.accepted_port[p], sb.max_latency_port[p]);
    $display("summary: %0d slice windows abut on two channels", window_handovers);
    if (errors + sb.errors + channels.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors + sb.errors + channels.errors);
    end
    $finish;
  end

endmodule
