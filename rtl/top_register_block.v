// Register block, clk_reg side
module top_register_block (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output reg          reg_ack,
  output reg  [31:0]  reg_rdata,
  input  wire         pwr_off_req,
  input  wire         pwr_sw_good,
  output reg          pwr_off_ack,
  output reg          off_request,
  output reg          switch_good,
  input  wire         off_ack_state,
  output reg  [141:0] shadow,
  output reg          send_req,
  input  wire         send_ack,
  input  wire         need_config,
  output reg          load_req,
  input  wire         load_ack,
  input  wire [141:0] load_data,
  input  wire [26:0]  status
);

  localparam [107:0] DEFAULT_MASKS = {36'h000000444, 36'h000000222, 36'h000000111};
  localparam [141:0] DEFAULT_CONFIG = {DEFAULT_MASKS, 7'd32, 5'd16, 10'd64, 10'd256, 1'b0, 1'b0};
  localparam [31:0] BLOCK_ID = 32'h4D4C5801;

  localparam [1:0] LOAD_START = 2'd0;
  localparam [1:0] LOAD_REQUEST = 2'd1;
  localparam [1:0] LOAD_DROP = 2'd2;
  localparam [1:0] LOAD_DONE = 2'd3;

  localparam [1:0] SEND_IDLE = 2'd0;
  localparam [1:0] SEND_SETUP = 2'd1;
  localparam [1:0] SEND_REQUEST = 2'd2;
  localparam [1:0] SEND_DROP = 2'd3;

  localparam [1:0] ACCESS_IDLE = 2'd0;
  localparam [1:0] ACCESS_DECODE = 2'd1;
  localparam [1:0] ACCESS_SEND = 2'd2;
  localparam [1:0] ACCESS_CAPTURE = 2'd3;

  wire        send_ack_sync;
  wire        need_config_sync;
  wire        load_ack_sync;
  wire        off_ack_sync;
  wire [26:0] status_sync;

  reg  [1:0]  load_state;
  reg  [1:0]  load_wait;
  reg  [1:0]  send_state;
  reg  [1:0]  access_state;
  reg         access_write;
  reg  [7:0]  access_addr;
  reg  [31:0] access_data;

  wire        ready;
  wire        send_free;
  wire        config_write;
  wire        write_send;
  wire        refresh_send;
  reg  [141:0] written;
  reg  [31:0] read_data;

  // Synchronize the clk_mp side
  cell_sync u_send_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(send_ack),
    .q(send_ack_sync)
  );

  cell_sync u_need_config_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(need_config),
    .q(need_config_sync)
  );

  cell_sync u_load_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(load_ack),
    .q(load_ack_sync)
  );

  cell_sync u_off_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(off_ack_state),
    .q(off_ack_sync)
  );

  genvar b;
  generate
    for (b = 0; b < 27; b = b + 1) begin : g_status
      cell_sync u_status_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(status[b]),
        .q(status_sync[b])
      );
    end
  endgenerate

  // Register the power ports
  always @(posedge clk) begin
    if (!rst_n) begin
      off_request <= 1'b0;
      switch_good <= 1'b0;
      pwr_off_ack <= 1'b0;
    end else begin
      off_request <= pwr_off_req;
      switch_good <= pwr_sw_good;
      pwr_off_ack <= off_ack_sync;
    end
  end

  // Reload the shadow after a reset of this side alone
  always @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_START;
      load_wait <= 2'd3;
      load_req <= 1'b0;
    end else begin
      case (load_state)
        LOAD_START: begin
          // Wait until the synchronizers show the clk_mp side
          if (load_wait != 2'd0) begin
            load_wait <= load_wait - 2'd1;
          end else if (need_config_sync) begin
            load_state <= LOAD_DONE;
          end else begin
            load_state <= LOAD_REQUEST;
            load_req <= 1'b1;
          end
        end
        LOAD_REQUEST: begin
          if (load_ack_sync | need_config_sync) begin
            load_state <= LOAD_DROP;
            load_req <= 1'b0;
          end
        end
        LOAD_DROP: begin
          if (!load_ack_sync) begin
            load_state <= LOAD_DONE;
          end
        end
        default: begin
          load_state <= LOAD_DONE;
        end
      endcase
    end
  end

  assign ready = (load_state == LOAD_DONE);

  // Send the configuration to the clk_mp side
  assign send_free = (send_state == SEND_IDLE) & ~send_ack_sync;
  assign config_write = access_write & ((access_addr[7:3] == 5'd0) & (access_addr[2:0] != 3'd0) & (access_addr[2:0] <= 3'd4) | (access_addr[7:3] == 5'd1) & (access_addr[2:0] <= 3'd5));
  assign write_send = ((access_state == ACCESS_DECODE) | (access_state == ACCESS_SEND)) & config_write & send_free;
  assign refresh_send = ready & need_config_sync & send_free;

  always @(posedge clk) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      send_req <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (write_send | refresh_send) begin
            send_state <= SEND_SETUP;
          end
        end
        SEND_SETUP: begin
          // Raise the request one cycle after the data, so it is settled
          send_state <= SEND_REQUEST;
          send_req <= 1'b1;
        end
        SEND_REQUEST: begin
          if (send_ack_sync) begin
            send_state <= SEND_DROP;
            send_req <= 1'b0;
          end
        end
        default: begin
          if (!send_ack_sync) begin
            send_state <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  // Apply a write, refusing values out of range
  always @* begin
    written = shadow;
    case (access_addr)
      8'h01: begin
        written[1:0] = access_data[1:0];
      end
      8'h02: begin
        if (access_data[9:0] != 10'd0) begin
          written[11:2] = access_data[9:0];
        end
        if (access_data[25:16] != 10'd0) begin
          written[21:12] = access_data[25:16];
        end
      end
      8'h03: begin
        if ((access_data[4:0] != 5'd0) & (access_data[4:0] <= 5'd16)) begin
          written[26:22] = access_data[4:0];
        end
      end
      8'h04: begin
        if (access_data[6:4] != 3'd0) begin
          written[33:27] = access_data[6:0];
        end
      end
      8'h08: begin
        written[65:34] = access_data;
      end
      8'h09: begin
        written[69:66] = access_data[3:0];
      end
      8'h0a: begin
        written[101:70] = access_data;
      end
      8'h0b: begin
        written[105:102] = access_data[3:0];
      end
      8'h0c: begin
        written[137:106] = access_data;
      end
      8'h0d: begin
        written[141:138] = access_data[3:0];
      end
      default: begin
        written = shadow;
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      shadow <= DEFAULT_CONFIG;
    end else if ((load_state == LOAD_REQUEST) & load_ack_sync) begin
      shadow <= load_data;
    end else if (write_send) begin
      shadow <= written;
    end
  end

  // Decode a read
  always @* begin
    case (access_addr)
      8'h00: read_data = BLOCK_ID;
      8'h01: read_data = {30'd0, shadow[1:0]};
      8'h02: read_data = {6'd0, shadow[21:12], 6'd0, shadow[11:2]};
      8'h03: read_data = {27'd0, shadow[26:22]};
      8'h04: read_data = {25'd0, shadow[33:27]};
      8'h08: read_data = shadow[65:34];
      8'h09: read_data = {28'd0, shadow[69:66]};
      8'h0a: read_data = shadow[101:70];
      8'h0b: read_data = {28'd0, shadow[105:102]};
      8'h0c: read_data = shadow[137:106];
      8'h0d: read_data = {28'd0, shadow[141:138]};
      8'h10: read_data = {5'd0, status_sync};
      default: read_data = 32'd0;
    endcase
  end

  // Serve the register port
  always @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_write <= 1'b0;
      access_addr <= 8'd0;
      access_data <= 32'd0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      case (access_state)
        ACCESS_IDLE: begin
          // The request is still the old one in the cycle of reg_ack
          if (ready & reg_req & ~reg_ack) begin
            access_state <= ACCESS_DECODE;
            access_write <= reg_write;
            access_addr <= reg_addr;
            access_data <= reg_wdata;
          end
        end
        ACCESS_DECODE, ACCESS_SEND: begin
          if (!config_write) begin
            access_state <= ACCESS_IDLE;
            reg_ack <= 1'b1;
            if (!access_write) begin
              reg_rdata <= read_data;
            end
          end else if (send_free) begin
            access_state <= ACCESS_CAPTURE;
          end else begin
            access_state <= ACCESS_SEND;
          end
        end
        default: begin
          if ((send_state == SEND_REQUEST) & send_ack_sync) begin
            access_state <= ACCESS_IDLE;
            reg_ack <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
