`timescale 1ns/1ps
module xcheck_tb;

  localparam real CORE_PERIOD = 11.764;
  localparam real HOST_PERIOD = 20.0;
  localparam real RESET_TIME = 80.0;
  localparam int CORE_CYCLES = 500;

  localparam logic [15:0] X_LO = 16'h0010;
  localparam logic [15:0] CONFIG = 16'h000C;
  localparam logic [15:0] STATUS = 16'h0004;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic [63:0] out_data;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;

  // An unknown ready is counted by the checks below, and is not fed back.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  rdt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(HOST_PERIOD / 2) hclk = ~hclk;

  // CHECKS
  // Outputs are read in the middle of each cycle of their own clock.
  bit checking = 1'b0;
  int core_cycles = 0;
  int host_cycles = 0;
  int unknown_out_valid = 0;
  int unknown_hreadyout = 0;
  int unknown_hresp = 0;
  int unknown_hrdata = 0;
  int errors = 0;

  always @(negedge clk)
    if (checking) begin
      core_cycles++;
      if ($isunknown(out_valid)) begin
        if (unknown_out_valid == 0) $display("out_valid unknown at %0t", $realtime);
        unknown_out_valid++;
      end
    end

  always @(negedge hclk)
    if (checking) begin
      host_cycles++;
      if ($isunknown(ahb_hreadyout)) begin
        if (unknown_hreadyout == 0) $display("ahb_hreadyout unknown at %0t", $realtime);
        unknown_hreadyout++;
      end
      if ($isunknown(ahb_hresp)) begin
        if (unknown_hresp == 0) $display("ahb_hresp unknown at %0t", $realtime);
        unknown_hresp++;
      end
      if ($isunknown(ahb_hrdata)) begin
        if (unknown_hrdata == 0) $display("ahb_hrdata unknown at %0t: %h", $realtime, ahb_hrdata);
        unknown_hrdata++;
      end
    end

  // HOST TRANSFERS
  // Address phase from one falling edge to the next, then the data phase
  // until ahb_hreadyout is seen high.
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : '0;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    read_data = ahb_hrdata;
    response  = ahb_hresp;
    @(negedge hclk);
    ahb_hwdata = '0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    logic response;
    transfer(1'b0, address, '0, data, response);
    $display("read  %h: %h %s", address, data, response === 1'b0 ? "OKAY" : "ERROR");
    if (response !== 1'b0 || (data & mask) !== (value & mask)) begin
      $display("read of %h gave %h, response %b, expected %h under mask %h", address, data, response, value, mask);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic response;
    transfer(1'b1, address, value, data, response);
    $display("write %h: %h %s", address, value, response === 1'b0 ? "OKAY" : "ERROR");
    if (response !== 1'b0) begin
      $display("write of %h gave response %b", address, response);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    #(RESET_TIME);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;
    $display("resets released at %0t", $realtime);

    repeat (40) @(posedge hclk);
    expect_read(CONFIG, 32'h0000_0814, 32'hFFFF_FFFF);
    expect_write(X_LO, 32'h1234_5678);
    expect_read(X_LO, 32'h1234_5678, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h0000_0000, 32'h0000_0F00);

    while (core_cycles < CORE_CYCLES) @(posedge clk);
    checking = 1'b0;

    // REPORT
    $display("checked %0d clk and %0d hclk cycles after the resets", core_cycles, host_cycles);
    $display("unknown cycles: out_valid %0d, ahb_hreadyout %0d, ahb_hresp %0d, ahb_hrdata %0d",
             unknown_out_valid, unknown_hreadyout, unknown_hresp, unknown_hrdata);
    errors += unknown_out_valid + unknown_hreadyout + unknown_hresp + unknown_hrdata;
    if (errors)
      $display("XCHECK FAIL %0d", errors);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
