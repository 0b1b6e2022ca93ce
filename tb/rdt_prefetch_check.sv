`timescale 1ns/1ps

module rdt_prefetch_check;

  // Registers are read at the falling edge, after the rising edge that loaded
  // them. A word taken by the prefetch at edge e is read at e + 1.
  int     failures = 0;
  int     yields = 0;              // edges that the running ring wanted and gave up
  int     shares = 0;              // reads captured into both rings
  int     handovers = 0;
  int     short_handovers = 0;     // pair K's window not taken, less its last word
  int     least_spare = -1;        // edges between that window taken and the handover
  longint edges = 0;
  longint taken_at [0:8];
  logic   last_ring = 1'b0;
  logic   last_on = 1'b0;
  int     held_before = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 10)
      $error("prefetch at %0t: %s", $realtime, message);
  endtask

  // YIELD
  // The prefetch owns the port at an edge that the running ring wants only
  // while the head pair has seven words or more held ahead of its first word.
  // Its window spans seven words at most, so its last word is held and the
  // yielded read never holds the issue.
  always @(negedge rdt_tb.clk) begin
    if (rdt_tb.dut.core_rst_n === 1'b1 && rdt_tb.dut.u_window.model_active === 1'b1 &&
        rdt_tb.dut.u_window.prefetch_owns === 1'b1 && rdt_tb.dut.u_window.refill === 1'b0 &&
        rdt_tb.dut.u_window.written === 1'b1 && rdt_tb.dut.u_window.room === 1'b1) begin
      yields++;
      if (rdt_tb.dut.u_window.first_distance < 14'd7)
        fail($sformatf("the running ring yields with %0d words ahead of the head pair",
                       rdt_tb.dut.u_window.first_distance));
      if (rdt_tb.dut.u_window.last_distance == 14'd0 || rdt_tb.dut.u_window.last_distance[13])
        fail("the running ring yields the read of the head pair's last word");
    end
    if (rdt_tb.dut.u_window.prefetch_share === 1'b1 && rdt_tb.dut.u_window.read_now === 1'b1)
      shares++;
  end

  // SPARE EDGES
  // At each handover the prefetch must hold pair K's window but for its last
  // word, which the running ring reads at K's issue edge.
  always @(negedge rdt_tb.clk) begin
    int words;
    int spare;
    edges++;
    if (rdt_tb.dut.core_rst_n !== 1'b1) begin
      last_ring = 1'b0;
      last_on = 1'b0;
    end else begin
      if (rdt_tb.dut.u_window.prefetch_on === 1'b1 && !last_on) begin
        for (int n = 0; n <= 8; n++)
          taken_at[n] = -1;
        taken_at[0] = edges;
      end
      if (rdt_tb.dut.u_window.prefetch_on === 1'b1 && taken_at[rdt_tb.dut.u_window.prefetch_held] < 0)
        taken_at[rdt_tb.dut.u_window.prefetch_held] = edges;
      if (rdt_tb.dut.u_window.running_ring !== last_ring) begin
        handovers++;
        words = int'(rdt_tb.dut.u_window.last_word - rdt_tb.dut.u_window.first_word) + 1;
        if (words < 1 || words > 7) begin
          fail($sformatf("pair K's window spans %0d words", words));
        end else if (held_before < words - 1 || taken_at[words - 1] < 0) begin
          short_handovers++;
        end else begin
          spare = int'(edges - taken_at[words - 1]) - 1;
          if (least_spare < 0 || spare < least_spare)
            least_spare = spare;
        end
        $display("prefetch: handover %0d, %0d edges spare at least, %0d short of words, %0d yields, %0d shared reads",
                 handovers, least_spare, short_handovers, yields, shares);
      end
      last_ring = rdt_tb.dut.u_window.running_ring;
      last_on = rdt_tb.dut.u_window.prefetch_on === 1'b1;
      held_before = int'(rdt_tb.dut.u_window.prefetch_held);
    end
  end

endmodule

bind rdt_tb rdt_prefetch_check u_prefetch_check ();
