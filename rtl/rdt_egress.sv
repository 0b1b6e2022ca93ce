// Egress register for one pair of complex output samples.
module rdt_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        mix_valid,
  input  logic [63:0] mix_data,

  output logic        out_valid,
  output logic [63:0] out_data
);

  logic data_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= mix_valid;
  end

  // Data hold between beats
  rdt_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (mix_valid),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock)
    out_data <= mix_data;

endmodule
