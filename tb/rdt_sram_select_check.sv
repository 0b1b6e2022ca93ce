`timescale 1ns/1ps

module rdt_sram_select_check;

  localparam int MACROS = 8;

  // Pins are read at the falling edge, half a cycle after the registers that
  // drive them have changed, and in_valid still shows the beat of the last
  // rising edge. A cycle in which the core reset moves, and the cycles before
  // the first reset, are not judged.
  logic checked = 1'b0;
  logic running = 1'b0;
  logic issued = 1'b0;
  logic [MACROS-1:0] taken = '0;
  logic [MACROS-1:0] written = '0;
  int failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 10)
      $error("SRAM select at %0t: %s", $realtime, message);
  endtask

  // DELAY BUFFER
  always @(negedge rdt_tb.clk) begin
    if (checked && running && rdt_tb.dut.core_rst_n === 1'b1) begin
      if (rdt_tb.dut.u_delay_buffer.u_macro.csb0 !== !(rdt_tb.in_valid === 1'b1))
        fail("delay buffer port 0 not selected exactly for the beat sampled at the last edge");
      if (rdt_tb.dut.u_delay_buffer.u_macro.csb0 === 1'b0 && rdt_tb.dut.u_delay_buffer.u_macro.csb1 === 1'b0 &&
          rdt_tb.dut.u_delay_buffer.u_macro.addr0 === rdt_tb.dut.u_delay_buffer.u_macro.addr1)
        fail("delay buffer port 1 reads the word that port 0 writes");
    end
  end

  // COEFFICIENT MACROS
  for (genvar m = 0; m < MACROS; m++) begin : coefficient
    always @(negedge rdt_tb.clk) begin
      if (checked && running && rdt_tb.dut.core_rst_n === 1'b1) begin
        if (rdt_tb.dut.u_coef_store.coef_macro[m].u_macro.u_macro.csb1 !== !issued)
          fail($sformatf("coefficient macro %0d port 1 not selected exactly after a pair issue", m));
        if (rdt_tb.dut.u_coef_store.coef_macro[m].u_macro.u_macro.csb0 !== !(issued || taken[m]))
          fail($sformatf("coefficient macro %0d port 0 not selected exactly after a pair issue or a host access", m));
        if (rdt_tb.dut.u_coef_store.coef_macro[m].u_macro.u_macro.csb0 === 1'b0 &&
            rdt_tb.dut.u_coef_store.coef_macro[m].u_macro.u_macro.web0 !== !written[m])
          fail($sformatf("coefficient macro %0d port 0 writes other than for a host write", m));
      end
    end
  end

  // LAST CYCLE
  always @(negedge rdt_tb.clk) begin
    if (rdt_tb.rst_n === 1'b0)
      checked <= 1'b1;
    running <= rdt_tb.dut.core_rst_n === 1'b1;
    issued  <= rdt_tb.dut.u_delay_model.pair_valid === 1'b1;
    for (int m = 0; m < MACROS; m++) begin
      taken[m]   <= rdt_tb.dut.u_coef_store.host_go === 1'b1 && rdt_tb.dut.u_coef_store.access_macro == 3'(m);
      written[m] <= rdt_tb.dut.u_coef_store.host_go === 1'b1 && rdt_tb.dut.u_coef_store.access_macro == 3'(m) &&
                    rdt_tb.dut.u_coef_store.access_write === 1'b1;
    end
  end

endmodule

bind rdt_tb rdt_sram_select_check u_sram_select_check ();
