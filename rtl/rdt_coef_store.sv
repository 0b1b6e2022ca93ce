// Coefficient SRAMs, read for both instants of a pair and open to the host while the datapath is stopped.
module rdt_coef_store #(
  parameter int TAPS = 16,
  parameter int COEF_MACROS = (12 * TAPS + 31) / 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // pair issue, edge 2
  input  logic                 pair_valid,
  input  logic [8:0]           phase_a,
  input  logic [8:0]           phase_b,

  // host access
  input  logic                 core_enable,
  input  logic                 access_request,
  input  logic                 access_write,
  input  logic [8:0]           access_phase,
  input  logic [2:0]           access_macro,
  input  logic [31:0]          access_write_data,
  output logic                 access_take,
  output logic [31:0]          access_read_data,
  output logic                 access_error,

  // coefficient words, edge 4
  output logic                 coef_valid,
  output logic [12*TAPS-1:0]   coef_a,
  output logic [12*TAPS-1:0]   coef_b
);

  localparam int LAST_BITS = 12 * TAPS - 32 * (COEF_MACROS - 1);

  // DATAPATH VALIDS
  logic valid_2;
  logic valid_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      valid_2 <= pair_valid;
      valid_3 <= valid_2;
      coef_valid <= valid_3;
    end
  end

  // HOST ACCESS
  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    READ,
    RETURN,
    RELEASE
  } access_state_t;

  access_state_t state;
  logic          macro_exists;
  logic          start;
  logic          host_go;
  logic          refuse;
  logic          host_write;
  logic [2:0]    host_macro;
  logic          write_flag;
  logic [31:0]   write_data;
  logic          write_data_clock;
  logic          read_data_clock;
  logic [31:0]   read_select;

  // The host side refuses a macro beyond the last, but one that arrives is
  // still answered with an error rather than left waiting.
  assign macro_exists = int'(access_macro) < COEF_MACROS;
  assign start = (state == IDLE) && access_request;
  assign host_go = start && !core_enable && !valid_2 && !valid_3 && macro_exists;
  assign refuse = start && !host_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      host_write <= 1'b0;
      host_macro <= '0;
      write_flag <= 1'b0;
      access_take <= 1'b0;
      access_error <= 1'b0;
    end else begin
      write_flag <= host_go && access_write;
      // an access whose request was cleared meanwhile ends without a take
      access_take <= refuse || ((state == RETURN) && access_request);

      if (refuse)
        access_error <= 1'b1;
      else if (state == RETURN)
        access_error <= 1'b0;

      if (host_go) begin
        host_write <= access_write;
        host_macro <= access_macro;
      end

      // the request is held until it has seen the take, so wait for it to fall
      unique case (state)
        IDLE: begin
          if (host_go)
            state <= ISSUE;
          else if (refuse)
            state <= RELEASE;
        end
        ISSUE:
          state <= READ;
        READ:
          state <= RETURN;
        RETURN:
          state <= RELEASE;
        RELEASE: begin
          if (!access_request)
            state <= IDLE;
        end
      endcase
    end
  end

  rdt_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (host_go && access_write),
    .test_enable (test_enable),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock)
    write_data <= access_write_data;

  rdt_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      ((state == RETURN) && !host_write),
    .test_enable (test_enable),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_data_clock)
    access_read_data <= read_select;

  // MACROS
  logic [12*TAPS-1:0] word_a;
  logic [12*TAPS-1:0] word_b;
  logic [31:0]        host_word [COEF_MACROS];

  for (genvar m = 0; m < COEF_MACROS; m++) begin : coef_macro
    localparam int BITS = (m == COEF_MACROS - 1) ? LAST_BITS : 32;

    logic        host_select;
    logic        host_capture;
    logic        enable0;
    logic        enable1;
    logic [8:0]  address0;
    logic [8:0]  address1;
    logic [31:0] read_data0;
    logic [31:0] read_data1;
    logic        address0_clock;
    logic        address1_clock;
    logic        capture0_clock;
    logic        capture1_clock;
    logic [BITS-1:0] capture0;
    logic [BITS-1:0] capture1;

    assign host_select = host_go && (access_macro == 3'(m));
    assign host_capture = (state == READ) && !host_write && (host_macro == 3'(m));

    // phase copies beside the address pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable0 <= 1'b0;
        enable1 <= 1'b0;
      end else begin
        enable0 <= pair_valid || host_select;
        enable1 <= pair_valid;
      end
    end

    rdt_clock_gate u_address0_gate (
      .clk         (clk),
      .enable      (pair_valid || host_select),
      .test_enable (test_enable),
      .gated_clock (address0_clock)
    );

    always_ff @(posedge address0_clock)
      address0 <= host_select ? access_phase : phase_a;

    rdt_clock_gate u_address1_gate (
      .clk         (clk),
      .enable      (pair_valid),
      .test_enable (test_enable),
      .gated_clock (address1_clock)
    );

    always_ff @(posedge address1_clock)
      address1 <= phase_b;

    rdt_sram u_macro (
      .clk         (clk),
      .enable0     (enable0),
      .write0      (write_flag),
      .mask0       (4'hF),
      .address0    (address0),
      .write_data0 (write_data),
      .read_data0  (read_data0),
      .enable1     (enable1),
      .address1    (address1),
      .read_data1  (read_data1)
    );

    // Read data arrive after the falling edge, so nothing but these
    // registers may follow the data pins in that cycle.
    rdt_clock_gate u_capture0_gate (
      .clk         (clk),
      .enable      (valid_3 || host_capture),
      .test_enable (test_enable),
      .gated_clock (capture0_clock)
    );

    always_ff @(posedge capture0_clock)
      capture0 <= read_data0[BITS-1:0];

    rdt_clock_gate u_capture1_gate (
      .clk         (clk),
      .enable      (valid_3),
      .test_enable (test_enable),
      .gated_clock (capture1_clock)
    );

    always_ff @(posedge capture1_clock)
      capture1 <= read_data1[BITS-1:0];

    assign word_a[32*m +: BITS] = capture0;
    assign word_b[32*m +: BITS] = capture1;
    assign host_word[m] = 32'(capture0);
  end

  assign coef_a = word_a;
  assign coef_b = word_b;

  // unused top bits of the last macro read as zero
  always_comb begin
    read_select = '0;
    for (int m = 0; m < COEF_MACROS; m++)
      if (host_macro == 3'(m))
        read_select = host_word[m];
  end

endmodule
