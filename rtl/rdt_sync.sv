// Multi-stage flop synchronizer with a synchronous clear.
module rdt_sync #(
  parameter int WIDTH       = 1,
  parameter int STAGES      = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [STAGES];

  // SYNCHRONIZER CHAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++)
        stage[i] <= {WIDTH{RESET_VALUE}};
    end else if (clear) begin
      for (int i = 0; i < STAGES; i++)
        stage[i] <= {WIDTH{RESET_VALUE}};
    end else begin
      stage[0] <= data_in;
      for (int i = 1; i < STAGES; i++)
        stage[i] <= stage[i-1];
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
