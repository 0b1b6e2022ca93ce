// Toggle request and acknowledge crossing with held data and a held response.
module rdt_cdc_handshake #(
  parameter int RESPONSE_WIDTH = 2
) (
  input  logic                      test_enable,

  // SOURCE END
  input  logic                      source_clk,
  input  logic                      source_rst_n,
  input  logic                      source_clear,      // destination reset, seen on source_clk
  input  logic                      source_start,      // only while source_busy is 0
  output logic                      source_busy,
  output logic                      source_done,
  output logic [RESPONSE_WIDTH-1:0] source_response,   // valid with source_done

  // DESTINATION END
  input  logic                      destination_clk,
  input  logic                      destination_rst_n,
  input  logic                      destination_clear, // source reset, seen on destination_clk
  output logic                      destination_request,
  input  logic                      destination_take,  // ignored while destination_request is 0
  input  logic [RESPONSE_WIDTH-1:0] destination_response
);

  logic                      request_toggle;
  logic                      acknowledge_toggle;
  logic                      request_seen;
  logic                      acknowledge_seen;
  logic                      waiting;
  logic                      taken;
  logic [RESPONSE_WIDTH-1:0] response_held;

  // SOURCE TOGGLE
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request_toggle <= 1'b0;
      waiting        <= 1'b0;
    end else if (source_clear) begin
      request_toggle <= 1'b0;
      waiting        <= 1'b0;
    end else if (source_start) begin
      request_toggle <= ~request_toggle;
      waiting        <= 1'b1;
    end else if (source_done) begin
      waiting        <= 1'b0;
    end
  end

  // ACKNOWLEDGE INTO SOURCE
  rdt_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .clear    (source_clear),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_seen)
  );

  // A toggle that reaches the last stage in a cycle of the clear is dropped
  // with it, because it may be the fall of a toggle cleared by that reset.
  assign source_done     = waiting & (acknowledge_seen == request_toggle) & ~source_clear;
  assign source_busy     = waiting;
  assign source_response = response_held;

  // REQUEST INTO DESTINATION
  rdt_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_request_sync (
    .clk      (destination_clk),
    .rst_n    (destination_rst_n),
    .clear    (destination_clear),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  assign destination_request = (request_seen ^ acknowledge_toggle) & ~destination_clear;

  // A take that comes after the request was cleared would toggle the
  // acknowledge alone and raise a new request, so it is dropped.
  assign taken = destination_take & destination_request;

  // DESTINATION TOGGLE
  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n)
      acknowledge_toggle <= 1'b0;
    else if (destination_clear)
      acknowledge_toggle <= 1'b0;
    else if (taken)
      acknowledge_toggle <= ~acknowledge_toggle;
  end

  // HELD RESPONSE
  // Narrow responses load without a clock gate, which would cost more than the bank.
  if (RESPONSE_WIDTH > 4) begin : gated_response
    logic response_clock;

    rdt_clock_gate u_response_gate (
      .clk         (destination_clk),
      .enable      (taken),
      .test_enable (test_enable),
      .gated_clock (response_clock)
    );

    always_ff @(posedge response_clock)
      response_held <= destination_response;
  end else begin : plain_response
    always_ff @(posedge destination_clk)
      if (taken)
        response_held <= destination_response;
  end

endmodule
