// Sample window read ahead from the delay buffer, and the two pair windows.
module rdt_window #(
  parameter int TAPS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // BUFFER WRITE SIDE
  input  logic [15:2]         write_count,
  input  logic                write_enable,
  input  logic [8:0]          write_address,

  // HEAD PAIR
  input  logic                model_active,
  input  logic [13:0]         first_word,
  input  logic [13:0]         last_word,
  output logic                window_held,

  // PAIR ISSUED AT THIS EDGE
  input  logic                pair_valid,
  input  logic [4:0]          start_sample,
  input  logic                start_gap,

  // BUFFER PORT 1
  output logic                buffer_read_enable,
  output logic [8:0]          buffer_read_address,
  input  logic [31:0]         buffer_read_data,

  // PAIR WINDOWS
  output logic                window_valid,
  output logic [8*TAPS-1:0]   window_a,
  output logic [8*TAPS-1:0]   window_b
);

  // Eight words hold 32 samples. A word goes to the slot given by its
  // address modulo 8, so no word is ever moved once it is read.
  localparam int SLOTS = 8;

  logic [13:0] read_word;        // next word to read
  logic [3:0]  held_words;       // words below read_word held in the slots
  logic        capture;          // read data arrive at this edge
  logic [13:0] first_distance;
  logic [13:0] last_distance;
  logic [13:0] written_distance;
  logic        first_held;
  logic        last_held;
  logic        refill;
  logic        written;
  logic        conflict;
  logic        room;
  logic        advance;
  logic        read_now;

  // HELD CHECK
  assign first_distance   = read_word - first_word;
  assign last_distance    = read_word - last_word;
  assign written_distance = write_count - read_word;

  assign first_held = ~first_distance[13] & (first_distance != 14'd0) & (first_distance <= 14'(held_words));
  assign refill     = model_active & (first_distance[13] | (first_distance > 14'(held_words)));

  // READ AHEAD
  // The read word can meet the word that port 0 writes at this edge only when
  // it lies 2,048 samples behind W, so that it is being overwritten. It is then
  // passed over without a read, and its slot keeps stale data. Waiting for the
  // write instead would lock the reads to the write rate and hold the model
  // in overrun.
  assign written  = ~written_distance[13] & (written_distance != 14'd0);
  assign conflict = write_enable & (write_address == read_word[8:0]);
  assign room     = (first_distance < 14'(SLOTS));
  assign advance  = model_active & ~refill & written & room;
  assign read_now = advance & ~conflict;

  assign last_held   = (~last_distance[13] & (last_distance != 14'd0)) | ((last_distance == 14'd0) & advance);
  assign window_held = first_held & last_held;

  assign buffer_read_enable  = read_now;
  assign buffer_read_address = read_word[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word  <= '0;
      held_words <= '0;
      capture    <= 1'b0;
    end else begin
      capture <= read_now;
      if (!model_active) begin
        held_words <= '0;
      end else if (refill) begin
        read_word  <= first_word;
        held_words <= '0;
      end else if (advance) begin
        read_word <= read_word + 14'd1;
        if (held_words != 4'(SLOTS))
          held_words <= held_words + 4'd1;
      end
    end
  end

  // SLOTS
  logic [2:0]            capture_slot;
  logic [32*SLOTS-1:0]   ring;

  assign capture_slot = read_word[2:0] - 3'd1;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
    logic        slot_clock;
    logic [31:0] word;

    rdt_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture & (capture_slot == 3'(slot))),
      .test_enable (test_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock)
      word <= buffer_read_data;

    assign ring[32*slot +: 32] = word;
  end

  // SELECT COPIES
  logic       issue_valid;
  logic       issue_clock;
  logic [4:0] issue_start;
  logic       issue_gap;
  logic       select_valid;
  logic       select_clock;
  logic [4:0] select_start;
  logic       select_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      select_valid <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      issue_valid  <= pair_valid;
      select_valid <= issue_valid;
      window_valid <= select_valid;
    end
  end

  rdt_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (test_enable),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_start <= start_sample;
    issue_gap   <= start_gap;
  end

  rdt_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gated_clock (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_start <= issue_start;
    select_gap   <= issue_gap;
  end

  // SNAPSHOT
  logic [64*SLOTS-1:0]   ring_twice;
  logic [8*TAPS+15:0]    rotated;
  logic                  snapshot_clock;

  assign ring_twice = {ring, ring};
  assign rotated    = ring_twice[8*select_start +: 8*TAPS+16];

  rdt_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_enable),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    window_a <= rotated[8*TAPS-1:0];
    window_b <= select_gap ? rotated[8*TAPS+15:16] : rotated[8*TAPS+7:8];
  end

endmodule
