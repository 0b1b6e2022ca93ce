`timescale 1ns/1ps

module rdt_tb;

  localparam int LATENCY = 11;         // interface: launched at edge e + 11
  localparam int MACROS = 8;           // coefficient words of the generated cases
  localparam int MAX_OPS = 4096;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_EXPECT = 65536;
  localparam int MAX_PAIRS = 65536;
  localparam int MAX_XFERS = 16;

  // operations and flags written by the case generator
  localparam int OP_END = 8'h00;
  localparam int OP_STREAM = 8'h01;
  localparam int OP_WAIT_STREAM = 8'h02;
  localparam int OP_WAIT_CLK = 8'h03;
  localparam int OP_WRITE = 8'h04;
  localparam int OP_READ = 8'h05;
  localparam int OP_POLL = 8'h06;
  localparam int OP_COEF_LOAD = 8'h07;
  localparam int OP_COEF_CHECK = 8'h08;
  localparam int OP_RESET = 8'h09;
  localparam int OP_RESET_WAIT = 8'h0A;
  localparam int OP_SYNC = 8'h0B;
  localparam int OP_CUT = 8'h0C;
  localparam int OP_QUIET = 8'h0D;
  localparam int OP_WINDOW = 8'h0E;
  localparam int OP_CHECKING = 8'h0F;
  localparam int OP_JUNK = 8'h10;
  localparam int OP_SWEEP = 8'h11;
  localparam int OP_PROTOCOL = 8'h12;
  localparam int OP_RANDOM_START = 8'h13;
  localparam int OP_WAIT_HCLK = 8'h14;
  localparam int OP_LATE_RACE = 8'h15;
  localparam int OP_TEST_MODE = 8'h16;
  localparam int OP_STRICT = 8'h17;
  localparam int OP_FILL = 8'h18;
  localparam int OP_FIRST_CUTS = 8'h19;

  localparam int R_OKAY = 0;
  localparam int R_ERROR = 1;
  localparam int R_EITHER = 2;
  localparam int R_NO_WAIT = 4;
  localparam int R_HANDSHAKE = 8;
  localparam int R_ABORTED = 3;

  localparam int F_OVERRUN = 8'h01;
  localparam int F_JUMP = 8'h02;
  localparam int F_FIRST = 8'h04;
  localparam int F_MARKER = 8'h10;
  localparam int F_END = 8'h20;

  localparam logic [15:0] A_CONTROL = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0004;
  localparam logic [15:0] A_X_LO = 16'h0010;
  localparam logic [15:0] A_ARM = 16'h0038;
  localparam logic [15:0] A_COEF = 16'h4000;

  localparam logic [31:0] S_STICKY = 32'h1F;
  localparam logic [31:0] S_CORE_RESET = 32'h10;
  localparam logic [31:0] S_LOAD_BUSY = 32'h100;
  localparam logic [31:0] S_LOAD_PENDING = 32'h200;
  localparam logic [31:0] S_MODEL_VALID = 32'h400;
  localparam logic [31:0] S_CORE_ENABLE = 32'h800;
  localparam logic [31:0] S_CORE_IN_RESET = 32'h1000;

  // CLOCKS
  real clk_period = 11.764;
  real hclk_period = 20.0;
  real hclk_offset = 7.301;            // odd phase against clk
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  longint cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.3f ns", clk_period);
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
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Another slave on the bus can hold HREADY low in its own data phase.
  logic hready_hold = 1'b0;
  assign ahb_hready = hready_hold ? 1'b0 : ahb_hreadyout;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE FILES
  string test_name;
  logic [127:0] ops [0:MAX_OPS-1];
  logic [39:0]  beats [0:MAX_BEATS-1];
  logic [95:0]  expected [0:MAX_EXPECT-1];
  logic [32*MACROS-1:0] bank [0:511];

  // RESULTS
  int errors = 0;
  int seed = 1;

  function automatic void error(string message);
    errors++;
    if (errors <= 30)
      $display("error at %0t (clk %0d): %s", $realtime, cycle, message);
  endfunction

  task automatic fatal(string message);
    $display("error at %0t (clk %0d): %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // INGRESS DRIVER
  // Beats go out at the falling edge and are sampled at the next rising
  // edge, whose number is logged against the beat's index since the epoch.
  int beat_next = 0;
  int beat_end = 0;
  int gap_left = 0;
  bit gap_loaded = 1'b0;
  int epoch_beats = 0;
  int epoch_marks [$];
  longint beat_edge [0:32767];        // by beat index modulo 32,768
  int fill_left = 0;
  bit fill_gap = 1'b0;
  logic [31:0] fill_state;
  bit junk_stream = 1'b0;
  int junk_beats = 0;
  bit core_junk = 1'b0;
  bit core_junk_after = 1'b0;
  int junk_phase = 0;

  always @(negedge clk) begin
    in_valid <= 1'b0;
    if (core_junk) begin
      if (rst_n == 1'b0) begin
        in_valid <= 1'b1;
        in_data <= $urandom;
        core_junk_after <= 1'b1;
      end else if (core_junk_after) begin
        // a beat at the first edge after the release must be dropped
        in_valid <= 1'b1;
        in_data <= $urandom;
        core_junk_after <= 1'b0;
        core_junk <= 1'b0;
      end
    end else if (junk_stream) begin
      junk_phase <= junk_phase + 1;
      if (junk_phase % 2 == 0 && ($urandom % 3) != 0) begin
        in_valid <= 1'b1;
        in_data <= $urandom;
        junk_beats++;
      end
    end else if (fill_left > 0) begin
      // Filler beats come at the full rate from a linear congruential
      // sequence that the case generator repeats.
      if (!fill_gap) begin
        fill_gap = 1'b1;
      end else begin
        fill_state = fill_state * 32'd1664525 + 32'd1013904223;
        in_valid <= 1'b1;
        in_data <= fill_state;
        beat_edge[epoch_beats % 32768] = cycle + 1;
        epoch_beats++;
        fill_left--;
        fill_gap = 1'b0;
      end
    end else if (beat_next < beat_end) begin
      int gap;
      gap = gap_loaded ? gap_left : int'(beats[beat_next][39:32]);
      gap_loaded = 1'b1;
      if (gap > 0) begin
        gap_left = gap - 1;
      end else begin
        if (epoch_marks.size() > 0 && epoch_marks[0] == beat_next) begin
          void'(epoch_marks.pop_front());
          epoch_beats = 0;
        end
        in_valid <= 1'b1;
        in_data <= beats[beat_next][31:0];
        beat_edge[epoch_beats % 32768] = cycle + 1;
        epoch_beats++;
        beat_next++;
        gap_loaded = 1'b0;
      end
    end
  end

  task automatic abort_stream();
    beat_next = beat_end;
    gap_loaded = 1'b0;
  endtask

  // OUTPUT CHECKER
  int expect_index = 0;
  bit checking = 1'b1;
  bit outputs_live = 1'b0;
  bit have_last = 1'b0;
  logic [63:0] last_data;
  longint quiet_until = -1;
  int pairs = 0;
  int ignored = 0;
  int overrun_pairs = 0;
  int mismatches = 0;
  longint pair_egress [0:MAX_PAIRS-1];
  longint pair_arrival [0:MAX_PAIRS-1];
  bit pair_jump [0:MAX_PAIRS-1];
  int pair_entry [0:MAX_PAIRS-1];
  longint window_start = -1;
  longint window_end = -1;
  int window_beats = 0;

  function automatic logic [7:0] entry_flags(int index);
    return expected[index][95:88];
  endfunction

  // A core reset can clear out_valid after the edge that launched a beat and
  // before the falling edge that samples it, so the data then moves unseen.
  bit reset_cut = 1'b0;
  always @(negedge rst_n) reset_cut = 1'b1;

  always @(negedge clk) begin
    if (outputs_live) begin
      if ($isunknown(out_valid))
        error("out_valid unknown");
      if (out_valid === 1'b1) begin
        if (cycle <= quiet_until)
          error("out_valid during a quiet stretch");
        if (cycle > window_start && cycle <= window_end)
          window_beats++;
        if (checking)
          take_output();
        else
          ignored++;
        last_data = out_data;
        have_last = 1'b1;
      end else if (have_last && out_data !== last_data) begin
        // In test mode the egress bank loads at every edge.
        if (!reset_cut && !test_mode)
          error($sformatf("out_data changed to %h while out_valid is 0", out_data));
        last_data = out_data;
      end
    end
    reset_cut = 1'b0;
  end

  task automatic take_output();
    logic [7:0] flags;
    int last_sample;
    int beat;
    longint arrival;
    flags = entry_flags(expect_index);
    if (flags & (F_MARKER | F_END)) begin
      error($sformatf("unexpected output %h after entry %0d", out_data, expect_index));
      return;
    end
    last_sample = int'(expected[expect_index][87:64]);
    if (flags & F_OVERRUN) begin
      overrun_pairs++;
    end else if (out_data !== expected[expect_index][63:0]) begin
      mismatches++;
      error($sformatf("entry %0d: out_data %h, model %h", expect_index, out_data,
                      expected[expect_index][63:0]));
    end
    beat = last_sample >> 2;
    if (beat >= epoch_beats) begin
      error($sformatf("entry %0d left before its last sample %0d arrived", expect_index, last_sample));
      arrival = cycle;
    end else begin
      arrival = beat_edge[beat % 32768] + (last_sample[1] ? 1 : 0);
    end
    if (pairs < MAX_PAIRS) begin
      pair_egress[pairs] = cycle;
      pair_arrival[pairs] = arrival;
      pair_jump[pairs] = (flags & F_JUMP) != 0;
      pair_entry[pairs] = expect_index;
    end
    pairs++;
    expect_index++;
  endtask

  // Every pair leaves at the latency after its last sample, or one cycle
  // after the pair before it if that is later. Only a pair flagged as the
  // first after a jump, or as following beats in consecutive cycles, may
  // leave later still.
  task automatic check_latency();
    longint latency = -1;
    longint previous = -1;
    longint due;
    int late = 0;
    int count = pairs < MAX_PAIRS ? pairs : MAX_PAIRS;
    for (int n = 0; n < count; n++)
      if (!pair_jump[n] && (latency < 0 || pair_egress[n] - pair_arrival[n] < latency))
        latency = pair_egress[n] - pair_arrival[n];
    if (latency < 0)
      return;
    for (int n = 0; n < count; n++) begin
      due = pair_arrival[n] + latency;
      if (pair_jump[n]) begin
        if (pair_egress[n] < due)
          error($sformatf("entry %0d left %0d cycles after its last sample", pair_entry[n],
                          pair_egress[n] - pair_arrival[n]));
      end else begin
        if (previous + 1 > due)
          due = previous + 1;
        if (pair_egress[n] != due) begin
          late++;
          if (late <= 5)
            error($sformatf("entry %0d left at clk %0d, %0d cycles after its last sample, due at %0d",
                            pair_entry[n], pair_egress[n], pair_egress[n] - pair_arrival[n], due));
        end
      end
      previous = pair_egress[n];
    end
    if (late > 0)
      error($sformatf("%0d pairs off the constant latency", late));
    $display("latency %0d cycles over %0d pairs", latency, count);
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != LATENCY)
      error($sformatf("latency %0d cycles, the interface gives %0d", latency, LATENCY));
  endtask

  // STEADY SCHEDULE
  // A stricter rule for runs that ask for it: every pair leaves at
  // max(a + LATENCY, e + 1), where a is the arrival of its last sample and e
  // the computed egress of the pair before, so that a late pair also fails
  // every pair after it. A pair flagged as a refill may leave later, and the
  // schedule then goes on from its observed egress.
  bit strict = 1'b0;
  int strict_stalls = -1;            // refill pairs expected to leave late, -1 for any

  task automatic check_schedule();
    longint due;
    longint previous = -1;
    int late = 0;
    int stalls = 0;
    int count = pairs < MAX_PAIRS ? pairs : MAX_PAIRS;
    for (int n = 0; n < count; n++) begin
      due = pair_arrival[n] + LATENCY;
      if (previous >= 0 && previous + 1 > due)
        due = previous + 1;
      if (pair_jump[n]) begin
        if (pair_egress[n] < due)
          error($sformatf("entry %0d left at clk %0d, before its steady egress at %0d", pair_entry[n],
                          pair_egress[n], due));
        if (pair_egress[n] > due) begin
          stalls++;
          $display("refill at entry %0d: left at clk %0d, %0d cycles after its steady egress", pair_entry[n],
                   pair_egress[n], pair_egress[n] - due);
        end
        previous = pair_egress[n];
      end else begin
        if (pair_egress[n] != due) begin
          late++;
          if (late <= 5)
            error($sformatf("entry %0d left at clk %0d, the steady schedule gives %0d", pair_entry[n],
                            pair_egress[n], due));
        end
        previous = due;
      end
    end
    if (late > 0)
      error($sformatf("%0d pairs off the steady schedule", late));
    if (strict_stalls >= 0 && stalls != strict_stalls)
      error($sformatf("%0d refills left late, the run expects %0d", stalls, strict_stalls));
    $display("steady schedule over %0d pairs, %0d refills late", count, stalls);
  endtask

  // BUS MONITOR
  bit bus_live = 1'b0;
  bit data_phase = 1'b0;
  bit read_phase = 1'b0;

  always @(negedge hclk) begin
    if (bus_live && hresetn === 1'b1) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        error("ahb_hreadyout or ahb_hresp unknown");
      if (!data_phase && ahb_hreadyout !== 1'b1)
        error("ahb_hreadyout low with no transfer in its data phase");
      if (!(read_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) && ahb_hrdata !== 32'h0)
        error($sformatf("ahb_hrdata %h outside the cycle that completes a read", ahb_hrdata));
    end
    if (bus_live && hresetn === 1'b0 && ahb_hreadyout !== 1'b1)
      error("ahb_hreadyout not 1 during the fabric reset");
  end

  // AHB-LITE MASTER
  // A batch of transfers is pipelined: the next address phase overlaps the
  // current data phase. The batch is abandoned if hresetn falls during it.
  logic        xfer_write [0:MAX_XFERS-1];
  logic [15:0] xfer_addr [0:MAX_XFERS-1];
  logic [31:0] xfer_wdata [0:MAX_XFERS-1];
  logic [2:0]  xfer_size [0:MAX_XFERS-1];
  logic [1:0]  xfer_trans [0:MAX_XFERS-1];
  logic [31:0] xfer_rdata [0:MAX_XFERS-1];
  int          xfer_resp [0:MAX_XFERS-1];
  int          xfer_cycles [0:MAX_XFERS-1];
  int hreset_falls = 0;
  int first_cuts = 0;
  realtime hclk_rise = 0.0;

  always @(negedge hresetn) hreset_falls++;
  always @(posedge hclk) hclk_rise = $realtime;

  task automatic set_xfer(int n, bit write, logic [15:0] address, logic [31:0] data,
                          logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10);
    xfer_write[n] = write;
    xfer_addr[n] = address;
    xfer_wdata[n] = data;
    xfer_size[n] = size;
    xfer_trans[n] = trans;
    xfer_resp[n] = R_ABORTED;
    xfer_cycles[n] = 0;
    xfer_rdata[n] = '0;
  endtask

  task automatic drive_address(int n);
    ahb_hsel = 1'b1;
    ahb_haddr = xfer_addr[n];
    ahb_htrans = xfer_trans[n];
    ahb_hwrite = xfer_write[n];
    ahb_hsize = xfer_size[n];
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
  endtask

  task automatic ahb_run(int count);
    int issued = 0;
    int done = 0;
    int current = -1;
    bit addressing = 1'b0;
    bit error_first = 1'b0;
    bit ready, response, ready_out;
    logic [31:0] rdata;
    int falls = hreset_falls;
    bit first = 1'b1;
    // Keep the first drive clear of the rising edge.
    if (hclk == 1'b1 && $realtime - hclk_rise < 0.5)
      #0.5;
    if (hclk == 1'b0 && hclk_rise + hclk_period - $realtime < 1.0) begin
      @(posedge hclk);
      #1;
    end
    while (done < count) begin
      if (!addressing && issued < count) begin
        drive_address(issued);
        addressing = 1'b1;
      end
      if (current >= 0 && xfer_write[current])
        ahb_hwdata = xfer_wdata[current];
      // Sample just before the edge that ends this cycle.
      if (first && hclk == 1'b0)
        #(hclk_rise + hclk_period - $realtime - 0.5);
      else
        @(negedge hclk);
      first = 1'b0;
      ready = ahb_hready;
      ready_out = ahb_hreadyout;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge hclk);
      if (hreset_falls != falls) begin
        #1;
        drive_idle();
        data_phase = 1'b0;
        read_phase = 1'b0;
        return;
      end
      if (current >= 0) begin
        xfer_cycles[current]++;
        if (ready_out) begin
          if (response && !error_first)
            error($sformatf("ERROR at %h without its first cycle", xfer_addr[current]));
          if (!response && error_first)
            error($sformatf("ERROR at %h not held for its second cycle", xfer_addr[current]));
          xfer_resp[current] = response ? R_ERROR : R_OKAY;
          xfer_rdata[current] = rdata;
          error_first = 1'b0;
          done++;
          current = -1;
        end else begin
          if (error_first)
            error($sformatf("ERROR at %h with more than one cycle of ahb_hreadyout low",
                            xfer_addr[current]));
          error_first = response;
          if (xfer_cycles[current] > 200)
            fatal($sformatf("transfer at %h hangs", xfer_addr[current]));
        end
      end
      if (addressing && ready) begin
        current = issued;
        issued++;
        addressing = 1'b0;
      end
      #1;
      data_phase = current >= 0;
      read_phase = current >= 0 && !xfer_write[current];
      if (!addressing)
        drive_idle();
    end
  endtask

  function automatic bit response_ok(int n, int expect_response);
    int kind = expect_response & 3;
    if (kind == R_EITHER && xfer_resp[n] == R_ABORTED)
      return 1'b0;
    if (kind != R_EITHER && xfer_resp[n] != kind)
      return 1'b0;
    if ((expect_response & R_NO_WAIT) && xfer_cycles[n] != (kind == R_ERROR ? 2 : 1))
      return 1'b0;
    if ((expect_response & R_HANDSHAKE) && xfer_cycles[n] > 16)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic string response_name(int n);
    string name = "no response";
    if (xfer_resp[n] == R_OKAY)
      name = "OKAY";
    else if (xfer_resp[n] == R_ERROR)
      name = "ERROR";
    return $sformatf("%s after %0d cycles", name, xfer_cycles[n]);
  endfunction

  task automatic bus_write(logic [15:0] address, logic [31:0] data, int expect_response = R_OKAY);
    set_xfer(0, 1'b1, address, data);
    ahb_run(1);
    if (!response_ok(0, expect_response))
      error($sformatf("write %h to %h: %s, expected %0d", data, address, response_name(0), expect_response));
  endtask

  task automatic bus_read(logic [15:0] address, output logic [31:0] data, input int expect_response = R_OKAY);
    set_xfer(0, 1'b0, address, 0);
    ahb_run(1);
    data = xfer_rdata[0];
    if (!response_ok(0, expect_response))
      error($sformatf("read of %h: %s, expected %0d", address, response_name(0), expect_response));
  endtask

  task automatic bus_check(logic [15:0] address, logic [31:0] value, logic [31:0] mask,
                           int expect_response = R_OKAY);
    logic [31:0] data;
    bus_read(address, data, expect_response);
    if ((expect_response & 3) == R_OKAY && (data & mask) !== (value & mask))
      error($sformatf("read of %h gives %h, expected %h under mask %h", address, data, value, mask));
  endtask

  task automatic bus_poll(logic [15:0] address, logic [31:0] value, logic [31:0] mask, int tries);
    logic [31:0] data;
    for (int n = 0; n < tries; n++) begin
      bus_read(address, data);
      if ((data & mask) === (value & mask))
        return;
    end
    error($sformatf("%h stays %h, waiting for %h under mask %h", address, data, value, mask));
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
    #1;
  endtask

  task automatic wait_clk(longint count);
    repeat (count) @(posedge clk);
    #0.5;
  endtask

  // COEFFICIENTS
  function automatic logic [15:0] coef_address(int phase, int macro);
    return A_COEF + 16'(phase * 32 + macro * 4);
  endfunction

  task automatic coef_load(int first, int last);
    for (int phase = first; phase <= last; phase++) begin
      for (int m = 0; m < MACROS; m++)
        set_xfer(m, 1'b1, coef_address(phase, m), bank[phase][32*m +: 32]);
      ahb_run(MACROS);
      for (int m = 0; m < MACROS; m++)
        if (!response_ok(m, R_OKAY | R_HANDSHAKE))
          error($sformatf("coefficient write of phase %0d macro %0d: %s", phase, m, response_name(m)));
    end
  endtask

  task automatic coef_check(int first, int last);
    for (int phase = first; phase <= last; phase++) begin
      for (int m = 0; m < MACROS; m++)
        set_xfer(m, 1'b0, coef_address(phase, m), 0);
      ahb_run(MACROS);
      for (int m = 0; m < MACROS; m++) begin
        if (!response_ok(m, R_OKAY | R_HANDSHAKE))
          error($sformatf("coefficient read of phase %0d macro %0d: %s", phase, m, response_name(m)));
        else if (xfer_rdata[m] !== bank[phase][32*m +: 32])
          error($sformatf("coefficient phase %0d macro %0d reads %h, written %h", phase, m,
                          xfer_rdata[m], bank[phase][32*m +: 32]));
      end
    end
  endtask

  // RESETS
  bit reset_busy = 1'b0;

  // Release 3 ns after a clk edge and at least 2 ns from any hclk edge, so
  // that the first cycle after the release is unambiguous in both domains.
  task automatic align_release();
    real phase;
    forever begin
      @(posedge clk);
      #3;
      phase = $realtime - hclk_offset;
      phase = phase - hclk_period * $floor(phase / hclk_period);
      if (phase > 2.0 && phase < hclk_period - 2.0 && (phase < hclk_period / 2.0 - 2.0 || phase > hclk_period / 2.0 + 2.0))
        return;
    end
  endtask

  task automatic reset_pulse(int kind, longint length_ps, int options);
    reset_busy = 1'b1;
    // At time zero a reset may show no falling edge, and gated banks then miss it.
    if ($realtime < 2.0)
      #(2.0 - $realtime);
    if (kind & 1) begin
      abort_stream();
      if (options & 1)
        core_junk = 1'b1;
      rst_n = 1'b0;
    end
    if (kind & 2)
      hresetn = 1'b0;
    #(length_ps / 1000.0);
    if (options & 2)
      align_release();
    if (kind & 1)
      rst_n = 1'b1;
    if (kind & 2)
      hresetn = 1'b1;
    reset_busy = 1'b0;
  endtask

  // RESET SWEEP
  // A reset of the minimum length lands at every offset across a load
  // transfer or a coefficient write. Afterwards no load may be replayed,
  // the status must tell what was lost, and the block must answer again.
  task automatic sweep(int kind, bit coefficient, longint start_ps, longint step_ps, int count);
    logic [31:0] data;
    logic [31:0] old_word, new_word;
    int phase;
    int ended [0:3] = '{0, 0, 0, 0};
    string what;
    for (int n = 0; n < count; n++) begin
      phase = 100 + n;
      if (coefficient) begin
        bus_write(A_CONTROL, 0);
        bus_poll(A_STATUS, 0, S_CORE_ENABLE | S_MODEL_VALID, 50);
        wait_hclk(20);
        old_word = bank[phase][31:0];
        new_word = ~old_word;
        bus_write(coef_address(phase, 0), old_word, R_OKAY | R_HANDSHAKE);
        set_xfer(0, 1'b1, coef_address(phase, 0), new_word);
      end else begin
        bus_write(A_CONTROL, 1);
        bus_write(A_X_LO, 32'h8000_0000);
        bus_write(A_X_LO + 4, 32'h0000_0100);
        bus_write(A_X_LO + 8, 32'h4000_0000);
        bus_write(A_X_LO + 12, 32'h0000_0001);
        bus_write(A_X_LO + 24, 32'(2 * n));
        bus_poll(A_STATUS, S_CORE_ENABLE, S_CORE_ENABLE, 20);
        set_xfer(0, 1'b1, A_ARM, 0);
      end
      fork
        ahb_run(1);
        begin
          #((start_ps + n * step_ps) / 1000.0);
          reset_pulse(kind, 80_000, 0);
        end
      join
      ended[xfer_resp[0]]++;
      wait (reset_busy == 1'b0);
      wait_hclk(8);
      bus_poll(A_STATUS, 0, S_CORE_IN_RESET | S_LOAD_BUSY | S_MODEL_VALID | S_CORE_ENABLE, 40);
      bus_check(A_CONTROL, 0, 32'hFFFF_FFFF);
      if (kind == 1)
        bus_check(A_STATUS, S_CORE_RESET, S_CORE_RESET);
      else
        bus_check(A_X_LO + 4, 0, 32'hFFFF_FFFF);
      if (coefficient) begin
        bus_read(coef_address(phase, 0), data);
        if (data !== old_word && data !== new_word)
          error($sformatf("coefficient after a reset in its write reads %h, neither %h nor %h",
                          data, old_word, new_word));
        bus_write(coef_address(phase, 0), old_word);
      end
      bus_write(A_CONTROL, 1);
      wait_hclk(40);
      bus_check(A_STATUS, S_CORE_ENABLE,
                S_LOAD_BUSY | S_LOAD_PENDING | S_MODEL_VALID | S_CORE_ENABLE | S_CORE_IN_RESET);
      bus_write(A_STATUS, S_STICKY);
      bus_write(A_CONTROL, 0);
      bus_poll(A_STATUS, 0, S_CORE_ENABLE, 20);
    end
    what = "load transfers";
    if (coefficient)
      what = "coefficient writes";
    $display("reset kind %0d across %s: %0d OKAY, %0d ERROR, %0d cut off by the fabric reset",
             kind, what, ended[R_OKAY], ended[R_ERROR], ended[R_ABORTED]);
  endtask

  // LOAD AGAINST THE ISSUING PAIR
  // The second load of each round names a K close to the pair that issues
  // when the load reaches the core, one pair later each round. Since a
  // pending load can never be passed, none may stay pending afterwards.
  task automatic late_race(int count);
    logic [31:0] data;
    int late = 0;
    int taken = 0;
    int outputs;
    longint position;
    junk_stream = 1'b0;
    wait_clk(4);
    reset_pulse(1, 80_000, 0);
    wait_hclk(8);
    bus_poll(A_STATUS, 0, S_CORE_IN_RESET, 40);
    junk_beats = 0;
    junk_stream = 1'b1;
    for (int n = 0; n < count; n++) begin
      bus_write(A_CONTROL, 0);
      bus_poll(A_STATUS, 0, S_CORE_ENABLE | S_MODEL_VALID, 40);
      bus_write(A_CONTROL, 1);
      bus_write(A_STATUS, S_STICKY);
      bus_write(A_X_LO, 0);
      bus_write(A_X_LO + 8, 0);
      bus_write(A_X_LO + 12, 1);
      bus_write(A_X_LO + 16, 0);
      bus_write(A_X_LO + 20, 0);
      bus_write(A_X_LO + 24, 0);
      bus_write(A_X_LO + 28, 0);
      bus_poll(A_STATUS, S_CORE_ENABLE, S_CORE_ENABLE, 40);
      position = 4 * junk_beats + 24;
      bus_write(A_X_LO + 4, 32'(position) & 32'hFFFF);
      bus_write(A_ARM, 0);
      bus_poll(A_STATUS, S_MODEL_VALID, S_MODEL_VALID | S_LOAD_BUSY, 40);
      outputs = ignored;
      wait_clk(40);
      // K spreads over eight pairs around the one issuing when the load is
      // decided, and each offset is tried count / 8 times, so that some
      // decisions fall on an edge with no issue and some on one with.
      bus_write(A_X_LO + 24, 32'(2 * (ignored - outputs + 14 + n % 8 - 4)));
      bus_write(A_ARM, 0);
      wait_clk(300);
      bus_poll(A_STATUS, 0, S_LOAD_BUSY | S_LOAD_PENDING, 20);
      bus_read(A_STATUS, data);
      if (data[0])
        late++;
      else
        taken++;
    end
    $display("load against the issuing pair: %0d late, %0d taken", late, taken);
  endtask

  // RANDOM START
  // The block runs from its power-up state under random traffic on both
  // ports before any reset is applied.
  task automatic random_start(longint length_ns);
    longint stop = longint'($realtime) + length_ns;
    junk_stream = 1'b1;
    while ($realtime < stop) begin
      @(posedge hclk);
      #1;
      ahb_hsel = $urandom;
      ahb_haddr = $urandom;
      ahb_htrans = $urandom;
      ahb_hwrite = $urandom;
      ahb_hsize = $urandom;
      ahb_hwdata = $urandom;
    end
    drive_idle();
    ahb_hsize = 3'd2;
    junk_stream = 1'b0;
  endtask

  // PROTOCOL TESTS
  task automatic protocol(int which);
    logic [31:0] data;
    case (which)
      1: begin
        // IDLE and BUSY: zero-wait OKAY, no effect
        set_xfer(0, 1'b1, A_CONTROL, 1, 3'd2, 2'b00);
        set_xfer(1, 1'b1, A_CONTROL, 1, 3'd2, 2'b01);
        set_xfer(2, 1'b1, A_X_LO, 32'hFFFF_FFFF, 3'd2, 2'b00);
        set_xfer(3, 1'b0, A_X_LO, 0, 3'd2, 2'b01);
        ahb_run(4);
        for (int n = 0; n < 4; n++)
          if (!response_ok(n, R_OKAY | R_NO_WAIT))
            error($sformatf("IDLE or BUSY transfer %0d: %s", n, response_name(n)));
        bus_check(A_CONTROL, 0, 32'hFFFF_FFFF);
        bus_check(A_X_LO, 0, 32'hFFFF_FFFF);
      end
      2: begin
        // back-to-back writes and reads, a read right behind its write
        for (int n = 0; n < 10; n++)
          set_xfer(n, 1'b1, A_X_LO + 16'(4 * n), 32'h1111_1111 * (n + 1));
        ahb_run(10);
        for (int n = 0; n < 10; n++)
          if (!response_ok(n, R_OKAY | R_NO_WAIT))
            error($sformatf("back-to-back write %0d: %s", n, response_name(n)));
        for (int n = 0; n < 10; n++)
          set_xfer(n, 1'b0, A_X_LO + 16'(4 * n), 0);
        ahb_run(10);
        for (int n = 0; n < 10; n++) begin
          data = 32'h1111_1111 * (n + 1);
          if (n % 2 == 1 && n < 8)
            data = data & 32'hFFFF;
          if (!response_ok(n, R_OKAY | R_NO_WAIT) || xfer_rdata[n] !== data)
            error($sformatf("back-to-back read %0d: %h, %s", n, xfer_rdata[n], response_name(n)));
        end
        set_xfer(0, 1'b1, A_X_LO, 32'hCAFE_0001);
        set_xfer(1, 1'b0, A_X_LO, 0);
        set_xfer(2, 1'b1, 16'h0100, 32'hDEAD_BEEF);
        set_xfer(3, 1'b1, A_X_LO, 32'hCAFE_0002);
        set_xfer(4, 1'b0, A_X_LO, 0);
        set_xfer(5, 1'b0, 16'h8000, 0);
        set_xfer(6, 1'b0, A_X_LO, 0);
        ahb_run(7);
        if (xfer_rdata[1] !== 32'hCAFE_0001 || xfer_rdata[4] !== 32'hCAFE_0002 ||
            xfer_rdata[6] !== 32'hCAFE_0002)
          error($sformatf("read behind a write: %h %h %h", xfer_rdata[1], xfer_rdata[4], xfer_rdata[6]));
        if (!response_ok(2, R_ERROR | R_NO_WAIT) || !response_ok(5, R_ERROR | R_NO_WAIT) ||
            !response_ok(3, R_OKAY | R_NO_WAIT) || !response_ok(6, R_OKAY | R_NO_WAIT))
          error("back-to-back transfers around an ERROR");
      end
      3: begin
        // HREADY low: an address phase is taken only in a cycle with HREADY high
        bus_write(A_X_LO, 32'h0000_1234);
        @(posedge hclk);
        #1;
        hready_hold = 1'b1;
        ahb_hsel = 1'b1;
        ahb_haddr = A_X_LO;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
        ahb_hwdata = 32'hBAD0_0001;
        repeat (3) begin
          @(posedge hclk);
          #1;
          ahb_hwdata = ahb_hwdata + 1;
        end
        drive_idle();
        hready_hold = 1'b0;
        wait_hclk(1);
        bus_check(A_X_LO, 32'h0000_1234, 32'hFFFF_FFFF);
        @(posedge hclk);
        #1;
        hready_hold = 1'b1;
        ahb_hsel = 1'b1;
        ahb_haddr = A_X_LO;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_hwdata = 32'hBAD0_0002;
        repeat (2) @(posedge hclk);
        #1;
        hready_hold = 1'b0;
        @(posedge hclk);
        #1;
        drive_idle();
        ahb_hwdata = 32'h0000_5678;
        @(posedge hclk);
        #1;
        ahb_hwdata = 32'hBAD0_0003;
        bus_check(A_X_LO, 32'h0000_5678, 32'hFFFF_FFFF);
        @(posedge hclk);
        #1;
        hready_hold = 1'b1;
        ahb_hsel = 1'b1;
        ahb_haddr = A_X_LO;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        repeat (3) @(posedge hclk);
        #1;
        drive_idle();
        hready_hold = 1'b0;
        wait_hclk(2);
      end
      4: begin
        // sizes and alignment
        for (int size = 0; size < 4; size++) begin
          if (size == 2)
            continue;
          set_xfer(0, 1'b1, A_CONTROL, 1, 3'(size));
          set_xfer(1, 1'b0, A_X_LO, 0, 3'(size));
          set_xfer(2, 1'b1, A_X_LO, 32'hFFFF_FFFF, 3'(size));
          set_xfer(3, 1'b1, coef_address(3, 1), 32'hFFFF_FFFF, 3'(size));
          ahb_run(4);
          for (int n = 0; n < 4; n++)
            if (!response_ok(n, n == 3 ? R_ERROR : R_ERROR | R_NO_WAIT))
              error($sformatf("size %0d transfer %0d: %s", size, n, response_name(n)));
        end
        for (int offset = 1; offset < 4; offset++) begin
          set_xfer(0, 1'b1, A_CONTROL + 16'(offset), 1);
          set_xfer(1, 1'b1, A_X_LO + 16'(offset), 32'hFFFF_FFFF);
          set_xfer(2, 1'b0, A_STATUS + 16'(offset), 0);
          set_xfer(3, 1'b0, coef_address(3, 1) + 16'(offset), 0);
          ahb_run(4);
          for (int n = 0; n < 4; n++)
            if (!response_ok(n, n == 3 ? R_ERROR : R_ERROR | R_NO_WAIT))
              error($sformatf("offset %0d transfer %0d: %s", offset, n, response_name(n)));
        end
        bus_check(A_CONTROL, 0, 32'hFFFF_FFFF);
        bus_check(A_X_LO, 32'h0000_5678, 32'hFFFF_FFFF);
      end
      5: begin
        // stop and a coefficient write back to back, with pairs still in flight
        set_xfer(0, 1'b1, A_CONTROL, 0);
        set_xfer(1, 1'b1, coef_address(0, 0), 32'h0BAD_0BAD);
        ahb_run(2);
        if (!response_ok(0, R_OKAY | R_NO_WAIT) || !response_ok(1, R_EITHER | R_HANDSHAKE))
          error($sformatf("stop, then coefficient write: %s, %s", response_name(0), response_name(1)));
        $display("coefficient write behind the stop: %s", response_name(1));
      end
      default: fatal($sformatf("unknown protocol test %0d", which));
    endcase
  endtask

  // PROGRAM

  task automatic run_op(int index);
    logic [127:0] op;
    int code, detail;
    logic [31:0] a, b, c;
    longint deadline;
    op = ops[index];
    code = int'(op[127:120]);
    detail = int'(op[119:96]);
    a = op[95:64];
    b = op[63:32];
    c = op[31:0];
    case (code)
      OP_STREAM: begin
        if (detail & 1)
          epoch_marks.push_back(beat_end);
        beat_end += int'(a);
      end
      OP_WAIT_STREAM: begin
        deadline = cycle + 200_000;
        while ((beat_next < beat_end || fill_left > 0) && cycle < deadline)
          @(posedge clk);
        if (beat_next < beat_end || fill_left > 0)
          fatal("stream does not finish");
        #0.5;
      end
      OP_WAIT_CLK: wait_clk(a);
      OP_WAIT_HCLK: wait_hclk(int'(a));
      OP_WRITE: bus_write(a[15:0], b, detail);
      OP_READ: bus_check(a[15:0], b, c, detail);
      OP_POLL: bus_poll(a[15:0], b, c, detail);
      OP_COEF_LOAD: coef_load(int'(a), int'(b));
      OP_COEF_CHECK: coef_check(int'(a), int'(b));
      OP_RESET: begin
        fork
          reset_pulse(detail, longint'(a), int'(b));
        join_none
        #0;
        wait (reset_busy == 1'b1);
      end
      OP_RESET_WAIT: begin
        wait (reset_busy == 1'b0);
        outputs_live = 1'b1;
        bus_live = 1'b1;
      end
      OP_SYNC: begin
        deadline = cycle + longint'(a);
        while (!(entry_flags(expect_index) & (F_MARKER | F_END)) && cycle < deadline)
          @(posedge clk);
        if (!(entry_flags(expect_index) & F_MARKER))
          fatal($sformatf("outputs stop at entry %0d, before the model's end of segment", expect_index));
        expect_index++;
        #0.5;
      end
      OP_CUT: begin
        // a segment whose last output was the first pair of a load
        if (expect_index > 0 && (entry_flags(expect_index - 1) & F_FIRST) &&
            !(entry_flags(expect_index) & (F_MARKER | F_END)))
          first_cuts++;
        while (!(entry_flags(expect_index) & (F_MARKER | F_END)))
          expect_index++;
        if (!(entry_flags(expect_index) & F_MARKER))
          fatal("no segment to cut");
        expect_index++;
      end
      OP_QUIET: begin
        quiet_until = cycle + longint'(a);
        wait_clk(a);
      end
      OP_WINDOW: begin
        if (detail == 0)
          window_start = cycle + longint'(a);
        else
          window_end = window_start + longint'(a);
      end
      OP_CHECKING: checking = detail != 0;
      OP_JUNK: junk_stream = detail != 0;
      OP_SWEEP: sweep(detail & 3, (detail & 16) != 0, longint'(a), longint'(b), int'(c));
      OP_PROTOCOL: protocol(detail);
      OP_RANDOM_START: random_start(longint'(a));
      OP_LATE_RACE: late_race(int'(a));
      OP_TEST_MODE: test_mode = detail != 0;
      OP_STRICT: begin
        strict = detail != 0;
        strict_stalls = int'(c);
      end
      OP_FILL: begin
        fill_state = b;
        fill_left = int'(a);
      end
      OP_FIRST_CUTS: begin
        $display("%0d cut segments end at the first pair of a load", first_cuts);
        if (first_cuts < int'(a))
          error($sformatf("%0d cut segments end at the first pair of a load, the run expects %0d or more",
                          first_cuts, a));
      end
      default: fatal($sformatf("unknown operation %h", code));
    endcase
  endtask

  task automatic finish_run();
    real rate;
    if (!(entry_flags(expect_index) & F_END))
      error($sformatf("run ends at entry %0d before the model's last output", expect_index));
    check_latency();
    if (strict)
      check_schedule();
    if (window_end > window_start && window_start >= 0) begin
      rate = 2.0 * window_beats / real'(window_end - window_start);
      $display("%0d beats in clk %0d to %0d", window_beats, window_start, window_end);
      $display("FIGURE samples_per_cycle %0.3f", rate);
    end
    $display("%0d pairs checked, %0d overrun pairs counted, %0d mismatches, %0d outputs ignored",
             pairs, overrun_pairs, mismatches, ignored);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    string folder;
    int index;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    folder = {"tests/cases/", test_name, "/"};
    for (int n = 0; n < MAX_OPS; n++)
      ops[n] = '0;
    for (int n = 0; n < MAX_EXPECT; n++)
      expected[n] = {8'(F_END), 88'h0};
    $readmemh({folder, "ops.hex"}, ops);
    $readmemh({folder, "beats.hex"}, beats);
    $readmemh({folder, "expect.hex"}, expected);
    $readmemh("tests/cases/coefficients.hex", bank);
    if ($isunknown(bank[511]) || $isunknown(ops[0]))
      fatal($sformatf("case files of %s not read", test_name));
    $display("run %s", test_name);
    index = 0;
    while (ops[index][127:120] != OP_END) begin
      run_op(index);
      index++;
    end
    finish_run();
  end

  // WATCHDOG
  initial begin
    #20_000_000;
    fatal("watchdog: the run does not finish");
  end

endmodule
