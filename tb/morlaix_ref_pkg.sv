// Morlaix reference model

`timescale 1ns/1ps

package morlaix_ref_pkg;

  // Register numbers
  localparam logic [7:0] REG_ID      = 8'h00;
  localparam logic [7:0] REG_CTRL    = 8'h01;
  localparam logic [7:0] REG_AGE     = 8'h02;
  localparam logic [7:0] REG_BATCH   = 8'h03;
  localparam logic [7:0] REG_CREDIT  = 8'h04;
  localparam logic [7:0] REG_MASK_LO = 8'h08;
  localparam logic [7:0] REG_MASK_HI = 8'h09;
  localparam logic [7:0] REG_STATUS  = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h4D4C5801;

  // STATUS fields
  localparam int STATUS_MASKS_ACTIVE = 24;
  localparam int STATUS_POWERED      = 25;
  localparam int STATUS_CONFIGURED   = 26;

  // Latency bound on top of the age limit, at any load
  localparam int AGE_SLACK_ANY = 118865;

  // Stored batch granted within this many cycles, with prompt credits
  localparam int STORED_GRANT_LIMIT = 433;

  typedef struct packed {
    logic [31:0] ctrl;
    logic [31:0] age;
    logic [31:0] batch;
    logic [31:0] credit;
    logic [2:0][31:0] mask_lo;
    logic [2:0][31:0] mask_hi;
  } regs_t;

  typedef logic [2:0][35:0] masks_t;

  function automatic regs_t reset_regs();
    regs_t r;
    r.ctrl = 32'h0;
    r.age = 32'h00400100;
    r.batch = 32'h10;
    r.credit = 32'h20;
    r.mask_lo[0] = 32'h111;
    r.mask_lo[1] = 32'h222;
    r.mask_lo[2] = 32'h444;
    r.mask_hi[0] = 32'h0;
    r.mask_hi[1] = 32'h0;
    r.mask_hi[2] = 32'h0;
    return r;
  endfunction

  function automatic bit is_mask_reg(logic [7:0] addr);
    return addr >= 8'h08 && addr <= 8'h0D;
  endfunction

  function automatic bit is_config_reg(logic [7:0] addr);
    return (addr >= REG_CTRL && addr <= REG_CREDIT) || is_mask_reg(addr);
  endfunction

  // Apply a write, refusing out-of-range fields
  function automatic regs_t write_reg(regs_t r, logic [7:0] addr, logic [31:0] data);
    regs_t n = r;
    int k;
    case (addr)
      REG_CTRL: n.ctrl = {30'd0, data[1:0]};
      REG_AGE: begin
        if (data[9:0] != 10'd0) n.age[9:0] = data[9:0];
        if (data[25:16] != 10'd0) n.age[25:16] = data[25:16];
      end
      REG_BATCH: if (data[4:0] >= 5'd1 && data[4:0] <= 5'd16) n.batch = {27'd0, data[4:0]};
      REG_CREDIT: if (data[6:0] >= 7'd16) n.credit = {25'd0, data[6:0]};
      default: begin
        if (is_mask_reg(addr)) begin
          k = (addr - 8'h08) >> 1;
          if (addr[0]) n.mask_hi[k] = {28'd0, data[3:0]};
          else n.mask_lo[k] = data;
        end
      end
    endcase
    return n;
  endfunction

  // Expected read data, STATUS excluded
  function automatic logic [31:0] read_reg(regs_t r, logic [7:0] addr);
    int k;
    case (addr)
      REG_ID: return ID_VALUE;
      REG_CTRL: return r.ctrl;
      REG_AGE: return r.age;
      REG_BATCH: return r.batch;
      REG_CREDIT: return r.credit;
      default: begin
        if (is_mask_reg(addr)) begin
          k = (addr - 8'h08) >> 1;
          return addr[0] ? r.mask_hi[k] : r.mask_lo[k];
        end
        return 32'h0;
      end
    endcase
  endfunction

  function automatic masks_t masks_of(regs_t r);
    masks_t m;
    for (int k = 0; k < 3; k++) m[k] = {r.mask_hi[k][3:0], r.mask_lo[k]};
    return m;
  endfunction

  function automatic logic [35:0] key_of(logic [63:0] desc);
    return desc[39:4];
  endfunction

  // Channel bit k is the parity of the key under mask k
  function automatic logic [2:0] channel_of(logic [35:0] key, masks_t m);
    logic [2:0] c;
    for (int k = 0; k < 3; k++) c[k] = ^(key & m[k]);
    return c;
  endfunction

  function automatic int age_ceiling(regs_t r);
    int s = r.age[9:0];
    int a = r.age[25:16];
    return s > a ? s : a;
  endfunction

endpackage
