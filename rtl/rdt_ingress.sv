// Ingress register, delay-buffer write and sample counts.
module rdt_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // PORT
  input  logic        in_valid,
  input  logic [31:0] in_data,

  // BUFFER PORT 0
  output logic        buffer_enable,
  output logic [8:0]  buffer_address,
  output logic [31:0] buffer_write_data,

  // COUNTS
  output logic [15:0] write_count,
  output logic [15:0] available_count
);

  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_clock;
  logic [13:0] write_word;       // W in words
  logic [14:0] available_pair;   // A in sample pairs

  // BEAT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= in_valid;
  end

  rdt_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock)
    beat_data <= in_data;

  // BUFFER WRITE
  assign buffer_enable     = beat_valid;
  assign buffer_address    = write_word[8:0];
  assign buffer_write_data = beat_data;

  // COUNTS
  // A trails W by the second half of the beat written at the last edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word     <= '0;
      available_pair <= '0;
    end else if (beat_valid) begin
      write_word     <= write_word + 14'd1;
      available_pair <= {write_word, 1'b1};
    end else begin
      available_pair <= {write_word, 1'b0};
    end
  end

  assign write_count     = {write_word, 2'b00};
  assign available_count = {available_pair, 1'b0};

endmodule
