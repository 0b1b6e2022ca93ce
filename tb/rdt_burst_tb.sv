`timescale 1ns/1ps

module rdt_burst_tb;

  localparam int TAPS = 20;
  localparam int MACROS = 8;
  localparam int LATENCY = 11;          // interface: launched at edge e + 11
  localparam int START = 24;            // x of the first load, d1 = 1.0
  localparam int STEADY_BEATS = 64;
  localparam int BURST = 4;             // beats on consecutive cycles
  localparam int PAUSE = 8;             // idle cycles between bursts
  localparam int BACK = 150;            // samples that each jump moves back
  localparam int ROUNDS = 2;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_PAIRS = 4096;

  // Table entries at NCO phase 0: cos is T[1023] and sin is T[0].
  localparam int COS0 = 32767;
  localparam int SIN0 = 25;

  localparam logic [15:0] A_CONTROL = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0004;
  localparam logic [15:0] A_CONFIG = 16'h000C;
  localparam logic [15:0] A_X_LO = 16'h0010;
  localparam logic [15:0] A_ARM = 16'h0038;
  localparam logic [15:0] A_COEF = 16'h4000;

  localparam logic [31:0] S_LOAD_BUSY = 32'h100;
  localparam logic [31:0] S_LOAD_PENDING = 32'h200;
  localparam logic [31:0] S_MODEL_VALID = 32'h400;
  localparam logic [31:0] S_CORE_ENABLE = 32'h800;

  // K - N of each jump at its decision. The running ring reads a burst's
  // words as they arrive, so the prefetch gets one read after each burst,
  // and these leads put the hand-over of K - 2 before the fifth such read.
  int leads [ROUNDS] = '{86, 88};

  // CLOCKS
  real clk_period = 11.764;
  real hclk_period = 20.0;
  real hclk_offset = 7.301;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_offset);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic [63:0] out_data;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;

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
      $display("error: %s", message);
  endfunction

  // SAMPLES AND TAPS
  function automatic logic signed [7:0] sample(int index);
    logic [31:0] hash;
    hash = 32'(index) * 32'h9E37_79B1;
    return hash[23:16];
  endfunction

  function automatic logic signed [11:0] tap(int t);
    return 12'(64 * (t + 1) - 700);
  endfunction

  // sample 0 in bits 7:0
  function automatic logic [31:0] beat_word(int beat);
    return {sample(4 * beat + 3), sample(4 * beat + 2), sample(4 * beat + 1), sample(4 * beat)};
  endfunction

  // MODEL
  // Every load has d1 = 1.0, d2 = 0 and an integer x, so that instant c lies
  // at sample c + offset and uses phase 0 only.
  int jump_k [ROUNDS];
  int jump_offset [ROUNDS];
  int jumps = 0;

  function automatic int position(int count);
    int offset = START;
    for (int r = 0; r < jumps; r++)
      if (count >= jump_k[r])
        offset = jump_offset[r];
    return count + offset;
  endfunction

  function automatic logic [31:0] instant(int integer_part);
    longint total = 0;
    int filtered;
    int i_part;
    int q_part;
    for (int t = 0; t < TAPS; t++)
      total += longint'(tap(t)) * longint'(sample(integer_part - TAPS / 2 + 1 + t));
    filtered = int'((total + 8) >>> 4);
    if (filtered > 32767)
      filtered = 32767;
    if (filtered < -32768)
      filtered = -32768;
    i_part = (filtered * COS0 + (1 << 14)) >>> 15;
    q_part = (-filtered * SIN0 + (1 << 14)) >>> 15;
    return {16'(q_part), 16'(i_part)};
  endfunction

  // INGRESS DRIVER
  // Beats go out at the falling edge and are sampled at the next rising edge,
  // whose number is logged against the beat.
  int beat_gaps [$];                    // idle cycles before each queued beat
  int beats = 0;                        // beats since the core reset
  longint beat_edge [0:MAX_BEATS-1];
  bit beat_crowded [0:MAX_BEATS-1];     // a neighbour came on the next or last edge

  always @(negedge clk) begin
    in_valid <= 1'b0;
    if (beat_gaps.size() > 0) begin
      if (beat_gaps[0] > 0) begin
        beat_gaps[0]--;
      end else begin
        void'(beat_gaps.pop_front());
        in_valid <= 1'b1;
        in_data <= beat_word(beats);
        beat_edge[beats] = cycle + 1;
        beat_crowded[beats] = 1'b0;
        if (beats > 0 && beat_edge[beats - 1] == cycle) begin
          beat_crowded[beats - 1] = 1'b1;
          beat_crowded[beats] = 1'b1;
        end
        beats++;
      end
    end
  end

  task automatic steady(int count);
    repeat (count) beat_gaps.push_back(1);
  endtask

  task automatic bursts(int count);
    repeat (count) begin
      beat_gaps.push_back(PAUSE);
      repeat (BURST - 1) beat_gaps.push_back(0);
    end
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
    #0.5;
  endtask

  task automatic drain(int count);
    wait (beat_gaps.size() == 0);
    wait_clk(count);
  endtask

  // OUTPUT CHECKER
  int pairs = 0;
  longint pair_egress [0:MAX_PAIRS-1];
  longint pair_arrival [0:MAX_PAIRS-1];
  bit pair_relaxed [0:MAX_PAIRS-1];

  always @(negedge clk) begin
    if (rst_n === 1'b1 && out_valid === 1'b1)
      take_output();
  end

  task automatic take_output();
    int at;
    int first;
    int last;
    logic [63:0] expected;
    bit relaxed;
    at = position(2 * pairs);
    first = at - TAPS / 2 + 1;
    last = at + 1 + TAPS / 2;
    expected = {instant(at + 1), instant(at)};
    if (out_data !== expected)
      error($sformatf("pair %0d at sample %0d, clk %0d: out_data %h, model %h", pairs, at, cycle, out_data,
                    expected));
    if (last / 4 >= beats) begin
      error($sformatf("pair %0d left before its last sample %0d arrived", pairs, last));
    end else if (pairs < MAX_PAIRS) begin
      // The first pair of the run follows a refill, and a pair with samples
      // from beats on consecutive cycles has no fixed latency.
      relaxed = pairs == 0;
      for (int beat = first / 4; beat <= last / 4; beat++)
        relaxed |= beat_crowded[beat];
      pair_egress[pairs] = cycle;
      pair_arrival[pairs] = beat_edge[last / 4] + (last[1] ? 1 : 0);
      pair_relaxed[pairs] = relaxed;
    end
    pairs++;
  endtask

  // Each pair leaves at the latency after its last sample, or one cycle
  // after the pair before it if that is later. A relaxed pair may leave
  // later but never earlier.
  task automatic check_latency();
    longint latency = -1;
    longint due;
    int strict = 0;
    int count = pairs < MAX_PAIRS ? pairs : MAX_PAIRS;
    for (int n = 0; n < count; n++)
      if (!pair_relaxed[n] && (latency < 0 || pair_egress[n] - pair_arrival[n] < latency))
        latency = pair_egress[n] - pair_arrival[n];
    if (latency != LATENCY)
      error($sformatf("latency %0d cycles, the interface gives %0d", latency, LATENCY));
    for (int n = 0; n < count; n++) begin
      due = pair_arrival[n] + LATENCY;
      if (n > 0 && pair_egress[n - 1] + 1 > due)
        due = pair_egress[n - 1] + 1;
      if (pair_relaxed[n]) begin
        if (pair_egress[n] < due)
          error($sformatf("pair %0d left at clk %0d, before clk %0d", n, pair_egress[n], due));
      end else begin
        strict++;
        if (pair_egress[n] != due)
          error($sformatf("pair %0d left at clk %0d, due at clk %0d", n, pair_egress[n], due));
      end
    end
    $display("latency %0d cycles, %0d of %0d pairs on a fixed schedule", latency, strict, count);
  endtask

  // AHB-LITE MASTER
  // One transfer at a time, so HREADY is high in every address phase.
  task automatic bus(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waits = 0;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > 200) begin
        error($sformatf("transfer at %h hangs", address));
        break;
      end
    end
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      error($sformatf("transfer at %h ends in ERROR", address));
  endtask

  task automatic bus_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bus(1'b1, address, data, ignored);
  endtask

  task automatic bus_poll(logic [31:0] value, logic [31:0] mask);
    logic [31:0] data;
    for (int n = 0; n < 100; n++) begin
      bus(1'b0, A_STATUS, 0, data);
      if ((data & mask) == value)
        return;
    end
    error($sformatf("STATUS stays %h, waiting for %h under mask %h", data, value, mask));
  endtask

  task automatic arm(int x, int k);
    bus_write(A_X_LO, 0);
    bus_write(A_X_LO + 4, 32'(x));
    bus_write(A_X_LO + 8, 0);
    bus_write(A_X_LO + 12, 1);
    bus_write(A_X_LO + 16, 0);
    bus_write(A_X_LO + 20, 0);
    bus_write(A_X_LO + 24, 32'(k));
    bus_write(A_X_LO + 28, 0);
    bus_write(A_X_LO + 32, 0);
    bus_write(A_X_LO + 36, 0);
    bus_write(A_ARM, 0);
  endtask

  // RESET
  // Release 3 ns after a clk edge and at least 2 ns from any hclk edge.
  task automatic reset();
    real phase;
    #2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #100;
    forever begin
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
    wait_clk(10);
  endtask

  // PROGRAM
  initial begin
    logic [32*MACROS-1:0] word;
    logic [31:0] data;
    int k;
    int offset;
    int last;

    reset();
    bus(1'b0, A_CONFIG, 0, data);
    if (data[7:0] != TAPS)
      error($sformatf("CONFIG gives %0d taps, the bench needs %0d", data[7:0], TAPS));

    // phase 0 only
    word = '0;
    for (int t = 0; t < TAPS; t++)
      word[12*t +: 12] = tap(t);
    for (int m = 0; m < MACROS; m++)
      bus_write(A_COEF + 16'(4 * m), word[32*m +: 32]);

    bus_write(A_CONTROL, 1);
    bus_poll(S_CORE_ENABLE, S_CORE_ENABLE);
    arm(START, 0);
    bus_poll(S_MODEL_VALID, S_MODEL_VALID | S_LOAD_BUSY);

    // JUMPS
    // Each jump lands in samples of the steady stream before it. It is
    // decided with the input stopped, so K - N is exact, and is then
    // prefetched while the input comes in bursts.
    offset = START;
    for (int r = 0; r < ROUNDS; r++) begin
      steady(STEADY_BEATS);
      drain(60);
      k = 2 * pairs + leads[r];
      jump_k[r] = k;
      jump_offset[r] = offset - BACK;
      arm(k + offset - BACK, k);
      bus_poll(S_LOAD_PENDING | S_MODEL_VALID, S_LOAD_PENDING | S_MODEL_VALID | S_LOAD_BUSY);
      jumps++;
      last = k - 2 + offset + 1 + TAPS / 2;
      bursts((last / 4 + 1 - beats + BURST - 1) / BURST + 1);
      drain(2 * BACK);
      offset -= BACK;
    end

    steady(8);
    drain(60);

    // every pair whose samples arrived must have left
    last = position(2 * pairs) + 1 + TAPS / 2;
    if (last / 4 < beats)
      error($sformatf("%0d pairs left, pair %0d is missing", pairs, pairs));
    check_latency();
    $display("%0d pairs checked, %0d beats, %0d jumps", pairs, beats, jumps);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2_000_000;
    $display("error: the run does not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
