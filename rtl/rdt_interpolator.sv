// Two polyphase filters of TAPS taps, rounded and saturated to 16 bits.
module rdt_interpolator #(
  parameter int TAPS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 window_valid,
  input  logic [8*TAPS-1:0]    window_a,
  input  logic [8*TAPS-1:0]    window_b,
  input  logic                 coef_valid,
  input  logic [12*TAPS-1:0]   coef_a,
  input  logic [12*TAPS-1:0]   coef_b,

  output logic                 filter_valid,
  output logic [15:0]          filter_a,
  output logic [15:0]          filter_b
);

  // SIZES
  localparam int SUM_WIDTH = 25;
  localparam int PRODUCT_WIDTH = 19;     // carry-save words of one product
  localparam int COUNT_WIDTH = 5;        // top-digit negate bits of one filter
  localparam int TREE_INPUTS = 2 * TAPS;
  localparam int TREE_OUTPUTS = 2;

  // Every Booth row is kept non-negative by inverting its sign bit. The
  // inverted sign bits leave -85 * 2^12 per product, which is added with the
  // rounding constant 8 after the tree. Bits 6 to 11 of the constant are 0,
  // so the count of top-digit negate bits is placed there.
  localparam logic [SUM_WIDTH-1:0] SUM_CONSTANT = SUM_WIDTH'(8 - TAPS * 85 * 4096);

  // places that a product word can set
  localparam logic [PRODUCT_WIDTH-1:0] ROW_0 = PRODUCT_WIDTH'(19'h01FFF);
  localparam logic [PRODUCT_WIDTH-1:0] ROW_1 = PRODUCT_WIDTH'(19'h07FFD);
  localparam logic [PRODUCT_WIDTH-1:0] ROW_2 = PRODUCT_WIDTH'(19'h1FFF4);
  localparam logic [PRODUCT_WIDTH-1:0] ROW_3 = PRODUCT_WIDTH'(19'h7FFD0);
  localparam logic [PRODUCT_WIDTH-1:0] FIRST_SUM = ROW_0 | ROW_1 | ROW_2;
  localparam logic [PRODUCT_WIDTH-1:0] FIRST_CARRY = ((ROW_0 & ROW_1) | (ROW_0 & ROW_2) | (ROW_1 & ROW_2)) << 1;
  localparam logic [PRODUCT_WIDTH-1:0] SUM_PLACES = FIRST_SUM | FIRST_CARRY | ROW_3;
  localparam logic [PRODUCT_WIDTH-1:0] CARRY_PLACES = ((FIRST_SUM & FIRST_CARRY) | (FIRST_SUM & ROW_3) | (FIRST_CARRY & ROW_3)) << 1;

  // CARRY-SAVE TREE SHAPE
  function automatic int next_count(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int tree_levels(input int count, input int target);
    int levels;
    levels = 0;
    while (count > target) begin
      count = next_count(count);
      levels++;
    end
    return levels;
  endfunction

  function automatic int level_count(input int count, input int level);
    for (int l = 0; l < level; l++)
      count = next_count(count);
    return count;
  endfunction

  function automatic int level_offset(input int count, input int level);
    int offset;
    offset = 0;
    for (int l = 0; l < level; l++) begin
      offset += count;
      count = next_count(count);
    end
    return offset;
  endfunction

  // The words of the tree hold non-negative parts of a sum below
  // TAPS * 696256, so places at and above VALUE_BITS are always 0.
  function automatic int value_bits();
    int bits;
    bits = 0;
    while ((longint'(1) << bits) < longint'(TAPS) * 696256)
      bits++;
    return bits;
  endfunction

  localparam int VALUE_BITS = value_bits();

  localparam int TREE_LEVELS = tree_levels(TREE_INPUTS, TREE_OUTPUTS);
  localparam int TREE_WORDS = level_offset(TREE_INPUTS, TREE_LEVELS) + TREE_OUTPUTS;
  localparam int TREE_LAST = level_offset(TREE_INPUTS, TREE_LEVELS);

  // places that each word of the tree can set, so that only those are stored
  function automatic logic [SUM_WIDTH*TREE_WORDS-1:0] tree_places();
    logic [SUM_WIDTH*TREE_WORDS-1:0] places;
    logic [SUM_WIDTH-1:0] x;
    logic [SUM_WIDTH-1:0] y;
    logic [SUM_WIDTH-1:0] z;
    logic [SUM_WIDTH-1:0] limit;
    int count;
    int source;
    int target;
    places = '0;
    limit = (SUM_WIDTH'(1) << VALUE_BITS) - 1;
    for (int t = 0; t < TAPS; t++) begin
      places[SUM_WIDTH*(2*t) +: SUM_WIDTH] = SUM_WIDTH'(SUM_PLACES);
      places[SUM_WIDTH*(2*t+1) +: SUM_WIDTH] = SUM_WIDTH'(CARRY_PLACES);
    end
    count = TREE_INPUTS;
    source = 0;
    for (int l = 0; l < TREE_LEVELS; l++) begin
      target = source + count;
      for (int g = 0; g < count / 3; g++) begin
        x = places[SUM_WIDTH*(source+3*g) +: SUM_WIDTH];
        y = places[SUM_WIDTH*(source+3*g+1) +: SUM_WIDTH];
        z = places[SUM_WIDTH*(source+3*g+2) +: SUM_WIDTH];
        places[SUM_WIDTH*(target+2*g) +: SUM_WIDTH] = (x | y | z) & limit;
        places[SUM_WIDTH*(target+2*g+1) +: SUM_WIDTH] = (((x & y) | (x & z) | (y & z)) << 1) & limit;
      end
      for (int r = 0; r < count % 3; r++)
        places[SUM_WIDTH*(target+2*(count/3)+r) +: SUM_WIDTH] = places[SUM_WIDTH*(source+3*(count/3)+r) +: SUM_WIDTH];
      source = target;
      count = next_count(count);
    end
    return places;
  endfunction

  localparam logic [SUM_WIDTH*TREE_WORDS-1:0] TREE_PLACES = tree_places();

  // VALID PIPELINE
  logic valid_5;
  logic valid_6;
  logic valid_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      filter_valid <= 1'b0;
    end else begin
      valid_5 <= window_valid;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      filter_valid <= valid_7;
    end
  end

  // OUTPUT STAGE CLOCK
  logic output_clock;

  rdt_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_7),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  for (genvar filter = 0; filter < 2; filter++) begin : filter_lane
    logic [8*TAPS-1:0]  window;
    logic [12*TAPS-1:0] coef;

    assign window = (filter == 0) ? window_a : window_b;
    assign coef = (filter == 0) ? coef_a : coef_b;

    // EDGE 5: BOOTH PRODUCTS
    logic [TAPS-1:0] top_negate;
    logic [SUM_WIDTH*TREE_WORDS-1:0] tree;

    for (genvar t = 0; t < TAPS; t++) begin : tap
      logic [7:0]  sample;
      logic [11:0] weight;
      logic [3:0]  one;
      logic [3:0]  two;
      logic [3:0]  negate;
      logic [12:0] row [4];
      logic [PRODUCT_WIDTH-1:0] word [4];
      logic [PRODUCT_WIDTH-1:0] first_sum;
      logic [PRODUCT_WIDTH-1:0] first_carry;
      logic [PRODUCT_WIDTH-1:0] product_sum;
      logic [PRODUCT_WIDTH-1:0] product_carry;
      logic                     product_negate;
      logic                     product_clock;

      assign sample = window[8*t +: 8];
      assign weight = coef[12*t +: 12];

      // radix-4 digits of the sample
      for (genvar j = 0; j < 4; j++) begin : digit
        logic high;
        logic middle;
        logic low;
        logic [12:0] magnitude;
        logic [12:0] selected;

        assign high = sample[2*j+1];
        assign middle = sample[2*j];
        if (j == 0) begin : first
          assign low = 1'b0;
        end else begin : other
          assign low = sample[2*j-1];
        end

        assign one[j] = middle ^ low;
        assign two[j] = (high & ~middle & ~low) | (~high & middle & low);
        assign negate[j] = high;
        assign magnitude = ({13{one[j]}} & {weight[11], weight}) | ({13{two[j]}} & {weight, 1'b0});
        assign selected = magnitude ^ {13{negate[j]}};
        assign row[j] = {~selected[12], selected[11:0]};
      end

      // negate bits of digits 0 to 2 fill free places of the next row
      assign word[0] = PRODUCT_WIDTH'(row[0]);
      assign word[1] = PRODUCT_WIDTH'({row[1], 1'b0, negate[0]});
      assign word[2] = PRODUCT_WIDTH'({row[2], 1'b0, negate[1], 2'b00});
      assign word[3] = PRODUCT_WIDTH'({row[3], 1'b0, negate[2], 4'b0000});

      assign first_sum = word[0] ^ word[1] ^ word[2];
      assign first_carry = ((word[0] & word[1]) | (word[0] & word[2]) | (word[1] & word[2])) << 1;

      rdt_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (window_valid),
        .test_enable (test_enable),
        .gated_clock (product_clock)
      );

      always_ff @(posedge product_clock) begin
        product_sum <= first_sum ^ first_carry ^ word[3];
        product_negate <= negate[3];
      end

      for (genvar b = 0; b < PRODUCT_WIDTH; b++) begin : carry_bit
        if (CARRY_PLACES[b]) begin : stored
          logic value;

          always_ff @(posedge product_clock)
            value <= (first_sum[b-1] & first_carry[b-1]) | (first_sum[b-1] & word[3][b-1]) | (first_carry[b-1] & word[3][b-1]);

          assign product_carry[b] = value;
        end else begin : unused
          assign product_carry[b] = 1'b0;
        end
      end

      assign tree[SUM_WIDTH*(2*t) +: SUM_WIDTH] = SUM_WIDTH'(product_sum);
      assign tree[SUM_WIDTH*(2*t+1) +: SUM_WIDTH] = SUM_WIDTH'(product_carry);
      assign top_negate[t] = product_negate;
    end

    // EDGE 6: CARRY-SAVE TREE
    for (genvar level = 0; level < TREE_LEVELS; level++) begin : tree_level
      localparam int COUNT = level_count(TREE_INPUTS, level);
      localparam int GROUPS = COUNT / 3;
      localparam int SOURCE = level_offset(TREE_INPUTS, level);
      localparam int TARGET = level_offset(TREE_INPUTS, level + 1);

      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [SUM_WIDTH-1:0] x;
        logic [SUM_WIDTH-1:0] y;
        logic [SUM_WIDTH-1:0] z;

        assign x = tree[SUM_WIDTH*(SOURCE+3*g) +: SUM_WIDTH];
        assign y = tree[SUM_WIDTH*(SOURCE+3*g+1) +: SUM_WIDTH];
        assign z = tree[SUM_WIDTH*(SOURCE+3*g+2) +: SUM_WIDTH];
        assign tree[SUM_WIDTH*(TARGET+2*g) +: SUM_WIDTH] = x ^ y ^ z;
        assign tree[SUM_WIDTH*(TARGET+2*g+1) +: SUM_WIDTH] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 0; r < COUNT % 3; r++) begin : pass
        assign tree[SUM_WIDTH*(TARGET+2*GROUPS+r) +: SUM_WIDTH] = tree[SUM_WIDTH*(SOURCE+3*GROUPS+r) +: SUM_WIDTH];
      end
    end

    logic [SUM_WIDTH-1:0]   partial [TREE_OUTPUTS];
    logic [COUNT_WIDTH-1:0] negate_count;
    logic [COUNT_WIDTH-1:0] negate_total;
    logic                   tree_clock;

    // the top-digit negate bits all weigh 64, so they are counted apart
    always_comb begin
      negate_total = '0;
      for (int t = 0; t < TAPS; t++)
        negate_total = negate_total + COUNT_WIDTH'(top_negate[t]);
    end

    rdt_clock_gate u_tree_gate (
      .clk         (clk),
      .enable      (valid_5),
      .test_enable (test_enable),
      .gated_clock (tree_clock)
    );

    always_ff @(posedge tree_clock)
      negate_count <= negate_total;

    for (genvar k = 0; k < TREE_OUTPUTS; k++) begin : partial_word
      for (genvar b = 0; b < SUM_WIDTH; b++) begin : partial_bit
        if (TREE_PLACES[SUM_WIDTH*(TREE_LAST+k)+b]) begin : stored
          logic value;

          always_ff @(posedge tree_clock)
            value <= tree[SUM_WIDTH*(TREE_LAST+k)+b];

          assign partial[k][b] = value;
        end else begin : unused
          assign partial[k][b] = 1'b0;
        end
      end
    end

    // EDGE 7: FINAL ADD
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-5:0] shifted;
    logic                 total_clock;

    assign sum = partial[0] + partial[1] + (SUM_CONSTANT | (SUM_WIDTH'(negate_count) << 6));

    rdt_clock_gate u_total_gate (
      .clk         (clk),
      .enable      (valid_6),
      .test_enable (test_enable),
      .gated_clock (total_clock)
    );

    always_ff @(posedge total_clock)
      shifted <= sum[SUM_WIDTH-1:4];

    // EDGE 8: SATURATION
    logic [15:0] rounded;

    always_comb begin
      if (shifted[SUM_WIDTH-5:15] == {(SUM_WIDTH-19){shifted[15]}})
        rounded = shifted[15:0];
      else
        rounded = shifted[SUM_WIDTH-5] ? 16'h8000 : 16'h7FFF;
    end

    if (filter == 0) begin : output_a
      always_ff @(posedge output_clock)
        filter_a <= rounded;
    end else begin : output_b
      always_ff @(posedge output_clock)
        filter_b <= rounded;
    end
  end

endmodule
