// Quiet behavioural model of the 512 x 32 dual-port SRAM macro.
`timescale 1ns/1ps
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:511];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [8:0]  addr1_reg;

  // INPUT REGISTERS
  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
    dout0      <= #1 32'bx;
  end

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
    dout1     <= #1 32'bx;
  end

  // READ AGAINST WRITE
  // The macro gives no defined port-1 data for the word that port 0 writes
  // at the same edge. The kit's model only warns; here it is an error. The
  // pins at the first edge still hold the design's power-up state, so that
  // edge is not checked. A scan shift run turns the check off with
  // +sram_shift, because the selects then take shifted data.
  bit started = 1'b0;
  bit checking = 1'b1;

  initial checking = !$test$plusargs("sram_shift");

  always @(posedge clk1) begin
    if (started && checking && !csb0 && !web0 && !csb1 && addr0 == addr1)
      $error("%m: port 1 reads word %0d while port 0 writes it", addr1);
    started <= 1'b1;
  end

  // Read data are unknown from 1 ns after the rising edge and valid 3 ns after
  // the falling edge, as in the macro's timing view, so that only a capture
  // register at the next rising edge can use them.
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0]) mem[addr0_reg][7:0]   <= din0_reg[7:0];
      if (wmask0_reg[1]) mem[addr0_reg][15:8]  <= din0_reg[15:8];
      if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
    end
    if (!csb0_reg && web0_reg)
      dout0 <= #3 mem[addr0_reg];
  end

  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1 <= #3 mem[addr1_reg];
  end

endmodule
