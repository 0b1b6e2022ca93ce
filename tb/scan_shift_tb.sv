`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERNS = 3;
  localparam real PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [63:0] out_data;
  logic [31:0] ahb_hrdata;
  logic        out_valid;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // SHIFT MODE
  rdt dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .in_valid      (1'b0),
    .in_data       (32'h0),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  int edges = 0;
  always @(posedge clk) edges++;

  int length [CHAINS];
  int longest;
  int errors [CHAINS][PATTERNS];
  int unknown [CHAINS][PATTERNS];
  int first_known [CHAINS];
  string pattern_name [PATTERNS] = '{"zeros", "ones", "alternating"};

  // Bit k of the stream that enters a chain of the given length: a block of
  // zeros, a block of ones, an alternating block, then zeros to flush.
  function automatic logic stream_bit(int k, int chain_length);
    if (k < chain_length) return 1'b0;
    if (k < 2 * chain_length) return 1'b1;
    if (k < 3 * chain_length) return 1'(k % 2);
    return 1'b0;
  endfunction

  initial begin
    int total;
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length given for chain %0d", chain);
      if (length[chain] > longest) longest = length[chain];
      first_known[chain] = -1;
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        errors[chain][pattern] = 0;
        unknown[chain][pattern] = 0;
      end
    end
    total = 4 * longest + 1;
    $display("shifting %0d edges, longest chain %0d", total, longest);

    // Inputs change on the falling edge, and scan_out is read on the falling
    // edge after each rising one, so no check races the clock tree. Bit n of
    // a stream enters at rising edge n + 1 and leaves the chain after the
    // chain's length in edges.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream_bit(0, length[chain]);
    while (edges < total) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        int pattern;
        logic expected;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = edges;
        entered = edges - length[chain];
        if (entered >= 0 && entered < 3 * length[chain]) begin
          pattern = entered / length[chain];
          expected = stream_bit(entered, length[chain]);
          if ($isunknown(scan_out[chain]))
            unknown[chain][pattern]++;
          else if (scan_out[chain] !== expected)
            errors[chain][pattern]++;
        end
        scan_in[chain] = stream_bit(edges, length[chain]);
      end
    end

    // REPORT
    failed = 0;
    $display("chain  length  first known  zeros  ones  alternating  (errors/unknown)");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %11d  %3d/%0d  %3d/%0d  %6d/%0d", chain, length[chain], first_known[chain],
               errors[chain][0], unknown[chain][0], errors[chain][1], unknown[chain][1],
               errors[chain][2], unknown[chain][2]);
      for (int pattern = 0; pattern < PATTERNS; pattern++)
        if (errors[chain][pattern] || unknown[chain][pattern]) begin
          $display("chain %0d: %s pattern wrong in %0d bits, unknown in %0d", chain,
                   pattern_name[pattern], errors[chain][pattern], unknown[chain][pattern]);
          failed++;
        end
      if (first_known[chain] != length[chain]) begin
        $display("chain %0d: first known bit after %0d edges, not %0d", chain, first_known[chain], length[chain]);
        failed++;
      end
    end
    if (failed)
      $display("SCAN FAIL %0d", failed);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
