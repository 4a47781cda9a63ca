// SRAM model, 128 x 64 1R1W

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  timeunit 1ns;
  timeprecision 1ps;

  reg [63:0] mem [0:127];

  // Coupling faults for the BIST run
  // +sram_fault_rise=S and +sram_fault_fall=S place a fault in the pointer
  // memory of slice S. Bit 15 is a pad bit that traffic always writes 0, so
  // only BIST can see the fault. The fault acts on writes from
  // +sram_fault_from_ns on, so a BIST before that time must pass.
  reg  fault_rise = 1'b0;
  reg  fault_fall = 1'b0;
  real fault_from_ns = 0.0;

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial begin : arm_faults
    int slice;
    string name;

    name = $sformatf("%m");
    void'($value$plusargs("sram_fault_from_ns=%f", fault_from_ns));
    if (has_text(name, "u_pointer_sram")) begin
      if ($value$plusargs("sram_fault_rise=%d", slice) && has_text(name, $sformatf("u_slice%0d.", slice)))
        fault_rise = 1'b1;
      if ($value$plusargs("sram_fault_fall=%d", slice) && has_text(name, $sformatf("u_slice%0d.", slice)))
        fault_fall = 1'b1;
      if (fault_rise)
        $display("fault: %s, bit 15 of word 126 rising sets it in word 125, from %0.1f ns", name, fault_from_ns);
      if (fault_fall)
        $display("fault: %s, bit 15 of word 126 falling sets it in word 127, from %0.1f ns", name, fault_from_ns);
    end
  end

  // Read the row as it was before this edge
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (waddr_in == 7'd126 && wmask_in[15] && $realtime >= fault_from_ns) begin
        if (fault_rise && mem[126][15] === 1'b0 && wdata_in[15] === 1'b1) mem[125][15] <= 1'b1;
        if (fault_fall && mem[126][15] === 1'b1 && wdata_in[15] === 1'b0) mem[127][15] <= 1'b1;
      end
    end
  end

endmodule
