// Quadratic delay model, load control and pair issue.
module rdt_delay_model #(
  parameter int TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        core_enable,

  // LOAD INTERFACE
  input  logic        load_request,
  input  logic [47:0] load_x,
  input  logic [47:0] load_d1,
  input  logic [47:0] load_d2,
  input  logic [47:0] load_k,
  input  logic [31:0] load_freq,
  input  logic [31:0] load_phase,
  output logic        load_take,
  output logic [1:0]  load_result,

  // SAMPLE COUNTS
  input  logic [15:0] write_count,
  input  logic [15:0] available_count,

  // HEAD PAIR TO THE WINDOW
  output logic        model_active,
  output logic [13:0] first_word,
  output logic [13:0] last_word,
  input  logic        window_held,
  output logic        load_apply,       // the head pair takes the pending load at this edge

  // PREFETCH OF THE PENDING LOAD
  output logic        prefetch_start,
  output logic [13:0] prefetch_first_word,  // word of the first sample of instant K

  // PAIR ISSUED AT THIS EDGE
  output logic        pair_valid,
  output logic [8:0]  phase_a,
  output logic [8:0]  phase_b,
  output logic [4:0]  start_sample,     // first sample of instant a, modulo 32
  output logic        start_gap,        // instant b starts two samples later, else one
  output logic        nco_load,
  output logic [31:0] nco_phase,
  output logic [31:0] nco_freq,

  // STATUS
  output logic        model_valid,
  output logic        load_pending,
  output logic        overrun_event,
  output logic        clamp_event
);

  localparam int          HALF          = TAPS / 2;
  localparam logic [15:0] FIRST_OFFSET  = 16'(HALF - 1);
  localparam logic [15:0] LAST_OFFSET   = 16'(HALF + 1);  // includes the integer 1 of d1
  localparam logic [4:0]  SPAN_OFFSET   = 5'(TAPS - 1);
  localparam logic [15:0] OVERRUN_LIMIT = 16'd2040;
  localparam logic [46:0] PREFETCH_PAIRS = 47'd40;
  localparam logic [1:0]  RESULT_TAKEN   = 2'd0;
  localparam logic [1:0]  RESULT_LATE    = 2'd1;
  localparam logic [1:0]  RESULT_INVALID = 2'd2;

  // Positions carry 16 integer and 56 fraction bits. The integer parts hold the
  // first sample of instant a and the last sample of instant b, not x and x + d1.
  logic [71:0] position_a;
  logic [71:0] position_b;
  // d1 moves only by 2 d2 and loads with zeros below 2^-32, so bit 0 of d1 and
  // d1n is always 0 and is not kept.
  logic [54:1] d1_fraction;       // d1 = 1 + d1_fraction, below 1.5
  logic [57:1] d1n;               // d1 + 2 d2
  logic [57:0] step_a;            // 2 d1 + d2
  logic [57:0] step_b;            // 2 d1 + 3 d2
  logic [47:0] d2;
  logic        head_nco;          // the head pair applies a load to the NCO
  logic [31:0] head_phase;
  logic [31:0] head_freq;

  logic        pending;
  // N and K are even, so bit 0 of N is not kept.
  logic [47:1] count;             // N
  logic [47:1] pending_before;    // K of the pending load less one pair
  logic [47:0] pending_x;
  logic [47:0] pending_d1;
  logic [47:0] pending_d2;
  logic [47:0] pending_k;
  logic [31:0] pending_freq;
  logic [31:0] pending_phase;

  logic        issue;
  logic        apply;
  logic        load_near;
  logic        load_due;
  logic        load_at_head;
  logic        last_ready;
  logic        d1n_in_range;
  logic        overrun;
  logic [15:0] write_lead;

  // PAIR COUNT ARITHMETIC
  // Counts of pairs add in 8-bit parts. Each part is summed for both carries
  // in and the carries only select, so that no carry runs more than 8 bits.
  // Bits 93:47 hold a + b + 1 and bits 46:0 hold a + b.
  function automatic logic [93:0] pair_sums(input logic [47:1] a, input logic [47:1] b);
    logic [47:0] a_wide;
    logic [47:0] b_wide;
    logic [8:0]  plain;
    logic [8:0]  carried;
    logic        carry_plain;
    logic        carry_carried;
    logic [47:0] sum_plain;
    logic [47:0] sum_carried;
    a_wide        = {1'b0, a};
    b_wide        = {1'b0, b};
    carry_plain   = 1'b0;
    carry_carried = 1'b1;
    for (int part = 0; part < 6; part++) begin
      plain                    = {1'b0, a_wide[8*part +: 8]} + {1'b0, b_wide[8*part +: 8]};
      carried                  = plain + 9'd1;
      sum_plain[8*part +: 8]   = carry_plain ? carried[7:0] : plain[7:0];
      sum_carried[8*part +: 8] = carry_carried ? carried[7:0] : plain[7:0];
      carry_plain              = carry_plain ? carried[8] : plain[8];
      carry_carried            = carry_carried ? carried[8] : plain[8];
    end
    return {sum_carried[46:0], sum_plain[46:0]};
  endfunction

  // LOOP ARITHMETIC
  logic [57:0] two_d1;
  logic [57:0] d2_times4;
  logic [71:0] position_a_step;
  logic [71:0] position_a_held;
  logic [71:0] position_b_step;
  logic [71:0] position_b_held;
  logic [57:1] d1n_step;
  logic [57:0] step_a_step;
  logic [57:0] step_b_step;

  assign two_d1    = {2'b10, d1_fraction, 2'b00};
  assign d2_times4 = {{8{d2[47]}}, d2, 2'b00};

  assign position_a_step = position_a + {14'd0, step_a};
  assign position_a_held = position_a + {14'd0, two_d1};
  assign position_b_step = position_b + {14'd0, step_b};
  assign position_b_held = position_b + {14'd0, two_d1};
  assign d1n_step        = d1n + {{9{d2[47]}}, d2};
  assign step_a_step     = step_a + d2_times4;
  assign step_b_step     = step_b + d2_times4;

  assign d1n_in_range = (d1n[57:55] == 3'b010);

  // LOAD ARITHMETIC
  logic [57:0] load_two_d1;
  logic [57:0] load_d2_wide;
  logic [71:0] load_position_a;
  logic [71:0] load_position_b;
  logic [57:1] load_d1n;
  logic [57:0] load_step_a;
  logic [57:0] load_step_b;
  logic [47:0] load_sum;

  assign load_two_d1     = {2'b10, pending_d1[30:0], 25'd0};
  assign load_d2_wide    = {{10{pending_d2[47]}}, pending_d2};
  assign load_sum        = pending_x + {LAST_OFFSET, 1'b0, pending_d1[30:0]};
  assign load_position_a = {pending_x[47:32] - FIRST_OFFSET, pending_x[31:0], 24'd0};
  assign load_position_b = {load_sum, 24'd0};
  assign load_d1n        = {3'b010, pending_d1[30:0], 23'd0} + load_d2_wide[56:0];
  assign load_step_a     = load_two_d1 + load_d2_wide;
  assign load_step_b     = load_two_d1 + load_d2_wide + {load_d2_wide[56:0], 1'b0};

  // ISSUE DECISION
  assign last_ready = $signed(position_b[71:56] - available_count) < 0;

  assign model_active = model_valid & core_enable;
  assign first_word   = position_a[71:58];
  assign last_word    = position_b[71:58];

  // The head pair waits while its pending load is due but not yet applied.
  // Near its instant, every load of the model banks is the load itself, so
  // their data select on registered state and only the gates see the issue.
  assign load_due  = pending & (count == pending_k[47:1]);
  assign load_near = load_due | (pending & (count == pending_before));
  assign issue     = model_active & ~load_due & ~load_at_head & last_ready & window_held;
  assign apply     = (issue & load_near) | load_due;

  assign load_apply = apply;

  assign write_lead = write_count - position_a[71:56];
  assign overrun    = (write_lead > OVERRUN_LIMIT);

  // MODEL STATE
  logic position_clock;
  logic difference_clock;
  logic load_clock;

  rdt_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (issue | apply),
    .test_enable (test_enable),
    .gated_clock (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (load_near) begin
      position_a <= load_position_a;
      position_b <= load_position_b;
    end else if (d1n_in_range) begin
      position_a <= position_a_step;
      position_b <= position_b_step;
    end else begin
      position_a <= position_a_held;
      position_b <= position_b_held;
    end
  end

  // A step out of range leaves d1 and every difference as they are.
  rdt_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (apply | (issue & d1n_in_range)),
    .test_enable (test_enable),
    .gated_clock (difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    if (load_near) begin
      d1_fraction <= {pending_d1[30:0], 23'd0};
      d1n         <= load_d1n;
      step_a      <= load_step_a;
      step_b      <= load_step_b;
    end else begin
      d1_fraction <= d1n[54:1];
      d1n         <= d1n_step;
      step_a      <= step_a_step;
      step_b      <= step_b_step;
    end
  end

  rdt_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (apply),
    .test_enable (test_enable),
    .gated_clock (load_clock)
  );

  always_ff @(posedge load_clock) begin
    d2         <= pending_d2;
    head_phase <= pending_phase;
    head_freq  <= pending_freq;
  end

  // LOAD CHECK
  // A request's data are captured first, so that only the capture registers
  // take data from the other domain, and they then hold the load while it is
  // pending. The lead of K over N is registered at the next edge and the load
  // is decided at the one after, to keep the wide subtraction off the decision.
  logic        capture;
  logic        checking;
  logic        deciding;
  logic        accept;
  logic        at_once;
  logic [1:0]  result;
  logic [47:1] lead;              // K less N after this edge
  logic [93:0] lead_sums;
  logic        late;
  logic        d1_in_range;
  logic        pending_clock;
  logic        lead_clock;

  // A take holds the capture off for one cycle, while the request falls.
  assign capture = load_request & ~checking & ~deciding & ~load_take & ~pending;

  rdt_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_x     <= load_x;
    pending_d1    <= load_d1;
    pending_d2    <= load_d2;
    pending_k     <= load_k;
    pending_freq  <= load_freq;
    pending_phase <= load_phase;
  end

  assign lead_sums = pair_sums(pending_k[47:1], ~count);

  rdt_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (checking),
    .test_enable (test_enable),
    .gated_clock (lead_clock)
  );

  always_ff @(posedge lead_clock) begin
    lead           <= issue ? lead_sums[46:0] : lead_sums[93:47];
    pending_before <= pair_sums(pending_k[47:1], '1)[46:0];
  end

  assign d1_in_range       = (pending_d1[47:32] == 16'd1) & ~pending_d1[31];
  assign late              = lead[47];

  always_comb begin
    result  = RESULT_TAKEN;
    at_once = 1'b0;
    if (!core_enable || !d1_in_range || pending_k[0])
      result = RESULT_INVALID;
    else if (!model_valid)
      at_once = 1'b1;
    else if (late)
      result = RESULT_LATE;
  end

  assign accept = deciding & (result == RESULT_TAKEN);

  // A load decided for the head pair itself holds that pair for this edge, so
  // that the pair is never issued on the old model. The hold does not wait
  // for the outcome, to keep the checks out of the issue.
  assign load_at_head = deciding & (lead == 47'd0);

  // PREFETCH START
  // A load taken at least PREFETCH_PAIRS pairs ahead of its K has its first
  // window read into the prefetch ring once N comes near K, and no earlier,
  // because the word compares of the window alias on a load armed
  // milliseconds ahead. The start also waits until the first pair of the
  // load before has issued, so that one prefetch ring serves one load at a
  // time.
  logic prefetch_wait;
  logic prefetch_early;
  logic prefetch_near;            // K less N within PREFETCH_PAIRS + 1 pairs at the last edge

  assign prefetch_early      = ~at_once & (lead >= PREFETCH_PAIRS);
  assign prefetch_start      = prefetch_wait & prefetch_near & ~head_nco;
  assign prefetch_first_word = load_position_a[71:58];

  // The compare is registered and sees N one edge late, so it allows one
  // pair more, and the start comes no later than with the present N against
  // PREFETCH_PAIRS. Its value after reset is never used, because
  // prefetch_wait is clear.
  always_ff @(posedge clk)
    prefetch_near <= (lead_sums[93:47] <= PREFETCH_PAIRS + 47'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking    <= 1'b0;
      deciding    <= 1'b0;
      load_take   <= 1'b0;
      load_result <= RESULT_TAKEN;
    end else begin
      checking  <= capture;
      deciding  <= checking;
      load_take <= deciding;
      if (deciding)
        load_result <= result;
    end
  end

  // An enable of 0 drops the model and its pending load at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_valid   <= 1'b0;
      pending       <= 1'b0;
      head_nco      <= 1'b0;
      prefetch_wait <= 1'b0;
    end else if (!core_enable) begin
      model_valid   <= 1'b0;
      pending       <= 1'b0;
      head_nco      <= 1'b0;
      prefetch_wait <= 1'b0;
    end else begin
      if (apply)
        model_valid <= 1'b1;
      if (accept)
        pending <= 1'b1;
      else if (apply)
        pending <= 1'b0;
      if (apply)
        head_nco <= 1'b1;
      else if (issue)
        head_nco <= 1'b0;
      if (accept)
        prefetch_wait <= prefetch_early;
      else if (prefetch_start)
        prefetch_wait <= 1'b0;
    end
  end

  // OUTPUT COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= '0;
    else if (accept && at_once)
      count <= pending_k[47:1];
    else if (issue)
      count <= pair_sums(count, '0)[93:47];
  end

  // The status leaves through a synchronizer on hclk, so it comes from a
  // register and never from a gate that could glitch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      load_pending <= 1'b0;
    else
      load_pending <= pending & model_valid;
  end

  // PAIR ISSUE
  // The head pair's values go out from their own registers, and the units
  // take their copies at the issue edge beside the logic that uses them.
  assign pair_valid   = issue;
  assign phase_a      = position_a[55:47];
  assign phase_b      = position_b[55:47];
  assign start_sample = position_a[60:56];
  assign start_gap    = (position_b[60:56] - position_a[60:56] - SPAN_OFFSET) == 5'd2;
  assign nco_load     = head_nco;
  assign nco_phase    = head_phase;
  assign nco_freq     = head_freq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_event <= 1'b0;
      clamp_event   <= 1'b0;
    end else begin
      overrun_event <= issue & overrun;
      clamp_event   <= issue & ~d1n_in_range;
    end
  end

endmodule
