`timescale 1ns/1ps

module rdt_host_access_tb;

  localparam int MACROS = 8;
  localparam int ACCESSES = 64;         // of each kind
  localparam int BINS = 8;              // clk phase at the end of the address phase
  localparam int MAX_BATCH = 3;
  localparam int MAX_CYCLES = 32;

  localparam logic [15:0] A_CONTROL = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0004;
  localparam logic [15:0] A_COEF = 16'h4000;

  localparam logic [31:0] S_CORE_IN_RESET = 32'h1000;

  // CLOCKS
  real clk_period = 11.764;
  real hclk_period = 20.0;
  real hclk_offset = 7.301;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("hclk_offset_ns=%f", hclk_offset));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_offset);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
  end

  // DUT
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        out_valid;
  logic [63:0] out_data;
  logic [7:0]  scan_out;

  rdt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .in_valid      (1'b0),
    .in_data       (32'd0),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("error at %0t: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // clk rises at half a period and every period after it
  function automatic real clk_phase();
    real since;
    since = $realtime - clk_period / 2.0;
    return since - clk_period * $floor(since / clk_period);
  endfunction

  // AHB-LITE MASTER
  // The transfers of a batch are pipelined, each address phase in the data
  // phase of the one before. A transfer's count is its data phase in hclk
  // cycles: the edges after the one that ends its address phase, up to and
  // including the edge at which ahb_hreadyout is 1.
  logic        batch_write [MAX_BATCH];
  logic [15:0] batch_address [MAX_BATCH];
  logic [31:0] batch_wdata [MAX_BATCH];
  logic [31:0] batch_rdata [MAX_BATCH];
  bit          batch_error [MAX_BATCH];
  int          batch_cycles [MAX_BATCH];
  real         batch_phase [MAX_BATCH];

  task automatic set_transfer(int n, bit write, logic [15:0] address, logic [31:0] data);
    batch_write[n] = write;
    batch_address[n] = address;
    batch_wdata[n] = data;
    batch_rdata[n] = '0;
    batch_error[n] = 1'b0;
    batch_cycles[n] = 0;
    batch_phase[n] = -1.0;
  endtask

  task automatic run_batch(int count);
    int issued = 0;
    int done = 0;
    int current = -1;
    bit ready;
    bit response;
    logic [31:0] rdata;
    @(posedge hclk);
    #1;
    while (done < count) begin
      if (issued < count) begin
        ahb_hsel = 1'b1;
        ahb_haddr = batch_address[issued];
        ahb_htrans = 2'b10;
        ahb_hwrite = batch_write[issued];
      end else begin
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (current >= 0 && batch_write[current])
        ahb_hwdata = batch_wdata[current];

      @(negedge hclk);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge hclk);

      if (current >= 0) begin
        batch_cycles[current]++;
        if (ready) begin
          batch_error[current] = response;
          batch_rdata[current] = rdata;
          done++;
          current = -1;
        end else if (batch_cycles[current] > 200) begin
          error($sformatf("transfer at %h hangs", batch_address[current]));
          finish_run();
        end
      end
      if (issued < count && ready) begin
        current = issued;
        batch_phase[current] = clk_phase();
        issued++;
      end
      #1;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // A register read has no wait state, which anchors the count.
  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    set_transfer(0, 1'b0, address, 0);
    run_batch(1);
    data = batch_rdata[0];
    if (batch_error[0] || batch_cycles[0] != 1)
      error($sformatf("read of %h: %s after %0d cycles, expected OKAY after 1", address,
                      batch_error[0] ? "ERROR" : "OKAY", batch_cycles[0]));
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
    #1;
  endtask

  // RESET
  // Release 3 ns after a clk edge and at least 2 ns from any hclk edge. Clocks
  // locked at a ratio may never give such an edge, and the run then stops.
  task automatic reset();
    real phase;
    int edges = 0;
    #2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #100;
    forever begin
      edges++;
      if (edges > 100) begin
        error("no clk edge in 100 leaves the release 2 ns clear of hclk");
        finish_run();
      end
      @(posedge clk);
      #3;
      phase = $realtime - hclk_offset;
      phase = phase - hclk_period * $floor(phase / hclk_period);
      if (phase > 2.0 && phase < hclk_period - 2.0 &&
          (phase < hclk_period / 2.0 - 2.0 || phase > hclk_period / 2.0 + 2.0))
        break;
    end
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_hclk(10);
  endtask

  // COEFFICIENT WORDS
  function automatic logic [15:0] coef_address(int index);
    return A_COEF + 16'((3 * index % 512) * 32 + (index % MACROS) * 4);
  endfunction

  // Macro 7 keeps bits 15:0 only.
  function automatic logic [31:0] coef_word(int index);
    logic [31:0] word = 32'(index + 1) * 32'h9E37_79B1;
    return (index % MACROS == MACROS - 1) ? {16'h0, word[15:0]} : word;
  endfunction

  // RESULTS
  int expect_write = -1;
  int expect_read = -1;
  int seen [2][MAX_CYCLES + 1];         // accesses by kind and count
  int bin_seen [2][BINS];
  int bin_low [2][BINS];
  int bin_high [2][BINS];
  int measured [2];

  task automatic record(int kind, int n);
    int count = batch_cycles[n];
    int bin = int'($floor(batch_phase[n] / clk_period * BINS));
    string name = kind ? "read" : "write";
    int expected = kind ? expect_read : expect_write;
    if (batch_error[n])
      error($sformatf("%s at %h ends in ERROR after %0d cycles", name, batch_address[n], count));
    if (count != expected)
      error($sformatf("%s at %h takes %0d hclk cycles, expected %0d (clk phase %0.3f ns)", name,
                      batch_address[n], count, expected, batch_phase[n]));
    seen[kind][count > MAX_CYCLES ? MAX_CYCLES : count]++;
    if (bin < 0 || bin >= BINS)
      bin = BINS - 1;
    if (bin_seen[kind][bin] == 0 || count < bin_low[kind][bin])
      bin_low[kind][bin] = count;
    if (bin_seen[kind][bin] == 0 || count > bin_high[kind][bin])
      bin_high[kind][bin] = count;
    bin_seen[kind][bin]++;
    measured[kind]++;
  endtask

  // Accesses go out alone or two and three back to back, after a gap of
  // zero to nine idle cycles. The gaps change the phase from one access to
  // the next: ten hclk cycles are 17 clk cycles less 12 ps at 85 MHz, so an
  // even spacing would meet clk at one phase only.
  task automatic sweep(int kind);
    int index = 0;
    int round = 0;
    int size;
    while (index < ACCESSES) begin
      size = 1 + (round % 5 == 3) + (round % 7 == 5);
      if (size > ACCESSES - index)
        size = ACCESSES - index;
      for (int n = 0; n < size; n++)
        set_transfer(n, kind == 0, coef_address(index + n), coef_word(index + n));
      if (round * 3 % 10 > 0)
        wait_hclk(round * 3 % 10);
      run_batch(size);
      for (int n = 0; n < size; n++) begin
        record(kind, n);
        if (kind == 1 && batch_rdata[n] !== coef_word(index + n))
          error($sformatf("coefficient at %h reads %h, written %h", batch_address[n], batch_rdata[n],
                          coef_word(index + n)));
      end
      index += size;
      round++;
    end
  endtask

  task automatic report(int kind);
    string name = kind ? "read" : "write";
    string counts = "";
    int low = MAX_CYCLES + 1;
    int high = 0;
    int covered = 0;
    for (int count = 0; count <= MAX_CYCLES; count++)
      if (seen[kind][count] > 0) begin
        counts = {counts, $sformatf(" %0d x %0d", seen[kind][count], count)};
        if (count < low)
          low = count;
        high = count;
      end
    for (int bin = 0; bin < BINS; bin++) begin
      if (bin_seen[kind][bin] > 0) begin
        covered++;
        $display("%s  clk phase %5.2f to %5.2f ns  %2d accesses  %0d to %0d cycles", name,
                 clk_period * bin / BINS, clk_period * (bin + 1) / BINS, bin_seen[kind][bin],
                 bin_low[kind][bin], bin_high[kind][bin]);
      end else begin
        error($sformatf("no %s ended its address phase at a clk phase of %0.2f to %0.2f ns", name,
                        clk_period * bin / BINS, clk_period * (bin + 1) / BINS));
      end
    end
    $display("%0d %ss:%s hclk cycles, %0d of %0d clk phase bins", measured[kind], name, counts, covered, BINS);
    if (low == high)
      $display("FIGURE host_%s_cycles %0d", name, low);
    else
      $display("FIGURE host_%s_cycles %0d..%0d", name, low, high);
    if (measured[kind] != ACCESSES)
      error($sformatf("%0d %ss measured, the run makes %0d", measured[kind], name, ACCESSES));
  endtask

  // PROGRAM
  initial begin
    logic [31:0] data;
    int nominal;
    $timeformat(-9, 3, " ns", 0);

    // The counts at the two bench periods are the interface's. Any other
    // period must give them on the command line.
    nominal = -1;
    if (clk_period > 11.763 && clk_period < 11.765)
      nominal = 10;
    else if (clk_period > 9.949 && clk_period < 9.951)
      nominal = 9;
    expect_write = nominal;
    expect_read = nominal;
    void'($value$plusargs("expect_write=%d", expect_write));
    void'($value$plusargs("expect_read=%d", expect_read));
    $display("clk %0.3f ns, hclk %0.3f ns from %0.3f ns, expected write %0d and read %0d hclk cycles",
             clk_period, hclk_period, hclk_offset, expect_write, expect_read);
    if (expect_write < 1 || expect_read < 1) begin
      error($sformatf("no expected count at a clk period of %0.3f ns (+expect_write=N +expect_read=N)",
                      clk_period));
      finish_run();
    end

    reset();
    for (int n = 0; n < 20; n++) begin
      register_read(A_STATUS, data);
      if (!(data & S_CORE_IN_RESET))
        break;
    end
    if (data & S_CORE_IN_RESET)
      error("STATUS.core_in_reset stays 1 after the reset");
    register_read(A_CONTROL, data);
    if (data[0] !== 1'b0)
      error("CONTROL.enable is not 0 after the reset");

    sweep(0);
    sweep(1);
    report(0);
    report(1);
    finish_run();
  end

  // WATCHDOG
  initial begin
    #2_000_000;
    $display("error: the run does not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
