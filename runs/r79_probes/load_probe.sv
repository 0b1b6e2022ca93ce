// Run R79: counts the hclk cycles for which load_busy is 1 after each ARM,
// from the edge that takes the ARM address phase to the edge at which
// load_busy falls. A load is marked "behind" when the core held a pending
// load at its ARM, and "cut" when a reset of either domain came while it was
// busy. Bound into rdt_host_if beside the bench; prints one PROBE line a load.
module load_probe (
  input logic hclk,
  input logic hresetn,
  input logic core_in_reset,
  input logic load_busy,
  input logic arm,
  input logic load_pending
);
  int   edges = 0;
  int   start = -1;
  logic was = 1'b0;
  logic behind = 1'b0;
  logic cut = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cut = 1'b1;
    end else begin
      edges++;
      if (core_in_reset)
        cut = 1'b1;
      if (was && !load_busy && start >= 0) begin
        $display("PROBE load_busy %0d %s %s", edges - 1 - start, behind ? "behind" : "alone",
                 cut ? "cut" : "whole");
        start = -1;
      end
      if (arm && !load_busy) begin
        start = edges;
        behind = load_pending;
        cut = 1'b0;
      end
      was = load_busy;
    end
  end
endmodule

bind rdt_host_if load_probe u_load_probe (
  .hclk          (hclk),
  .hresetn       (hresetn),
  .core_in_reset (core_in_reset),
  .load_busy     (load_busy),
  .arm           (arm),
  .load_pending  (load_pending)
);
