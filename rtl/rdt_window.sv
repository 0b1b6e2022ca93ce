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
  input  logic                load_apply,

  // PREFETCH OF THE PENDING LOAD
  input  logic                prefetch_start,
  input  logic [13:0]         prefetch_first_word,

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
  // address modulo 8, so no word is ever moved once it is read. Two such
  // rings take turns: the running ring serves the pairs, the prefetch ring
  // reads the first window of a pending load, and they swap at the edge
  // that applies the load.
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
  logic        prefetch_owns;    // port 1 reads for the prefetch at this edge
  logic [8:0]  prefetch_address;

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
  assign advance  = model_active & ~refill & written & room & ~prefetch_owns;
  assign read_now = advance & ~conflict;

  assign last_held   = (~last_distance[13] & (last_distance != 14'd0)) | ((last_distance == 14'd0) & advance);
  assign window_held = first_held & last_held;

  // Both addresses and the owner of the port come from registers, so that no
  // compare of the prefetch reaches the port in the cycle that it is made.
  assign buffer_read_enable  = read_now | prefetch_owns;
  assign buffer_read_address = prefetch_owns ? prefetch_address : read_word[8:0];

  // PREFETCH DECISION
  // The prefetch's read at an edge is decided at the edge before. The port is
  // taken when the running ring will not read at that edge, or when the head
  // pair then has its window held with a word to spare, so that the running
  // ring can yield the edge without holding a pair.
  logic [13:0] prefetch_word;    // next word of the pending load's window
  logic [3:0]  prefetch_held;    // words of that window taken, from its first
  logic        prefetch_on;
  logic        prefetch_capture;
  logic        running_ring;     // ring of the running pointer
  logic        capture_ring;     // ring running at the read that arrives now
  logic        handover;
  logic [13:0] prefetch_distance;
  logic        prefetch_written;
  logic        prefetch_overwrite;
  logic        prefetch_ready;
  logic        same_word;
  logic        take_alone;
  logic        take_beside;
  logic        prefetch_share;
  logic        prefetch_take;

  // distances one edge ahead
  assign prefetch_distance  = write_count + 14'(write_enable) - prefetch_word;
  assign prefetch_written   = ~prefetch_distance[13] & (prefetch_distance != 14'd0);
  assign prefetch_overwrite = (prefetch_distance[8:0] == 9'd0);

  // The running ring's read at this edge picks one of two decisions made
  // beside its own logic, to keep that logic short of the prefetch pointer.
  // Without a read, the running ring will not read at the next edge when its
  // slots are full or its word is still unwritten then. With a read, the
  // pair issued now can step the first word by one, so seven words ahead
  // leave at least seven at the next edge, and the word read now must not be
  // the prefetch's, which is shared instead.
  assign prefetch_ready = prefetch_on & ~prefetch_held[3];
  assign same_word      = (prefetch_word == read_word);
  assign take_alone     = prefetch_written & (prefetch_overwrite | (first_distance == 14'(SLOTS)) |
                                              (~write_enable & (written_distance == 14'd0)));
  assign take_beside    = prefetch_written & ~same_word & (prefetch_overwrite | (first_distance == 14'(SLOTS - 1)) |
                                                           (~write_enable & (written_distance == 14'd1)));

  // A word that the running ring reads at this edge is taken into both rings.
  // A word that port 0 may write at the read edge lies more than 2,040
  // samples behind W, so it is passed over without a read as in the running
  // ring.
  assign prefetch_share = prefetch_ready & advance & same_word;
  assign prefetch_take  = prefetch_ready & (advance ? take_beside : take_alone);

  // The prefetch ring takes over at the edge that applies the load, which
  // issues the last pair of the running ring. A read decided at that edge is
  // dropped, and the running pointer reads on from the prefetch pointer.
  assign handover = load_apply & prefetch_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_on      <= 1'b0;
      prefetch_owns    <= 1'b0;
      prefetch_word    <= '0;
      prefetch_held    <= '0;
      prefetch_capture <= 1'b0;
      running_ring     <= 1'b0;
      capture_ring     <= 1'b0;
    end else begin
      prefetch_capture <= prefetch_owns | (prefetch_share & read_now);
      capture_ring     <= running_ring;
      if (handover)
        running_ring <= ~running_ring;
      if (!model_active || handover) begin
        prefetch_on   <= 1'b0;
        prefetch_owns <= 1'b0;
        prefetch_held <= '0;
      end else if (prefetch_start) begin
        prefetch_on   <= 1'b1;
        prefetch_word <= prefetch_first_word;
        prefetch_held <= '0;
      end else begin
        prefetch_owns <= prefetch_take & ~prefetch_overwrite;
        if (prefetch_take | prefetch_share) begin
          prefetch_word <= prefetch_word + 14'd1;
          prefetch_held <= prefetch_held + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk)
    prefetch_address <= prefetch_word[8:0];

  // RUNNING POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word  <= '0;
      held_words <= '0;
      capture    <= 1'b0;
    end else begin
      capture <= read_now;
      if (!model_active) begin
        held_words <= '0;
      end else if (handover) begin
        read_word  <= prefetch_word;
        held_words <= prefetch_held;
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
  // Each capture lands in the ring that its read was for, also across a
  // handover.
  logic [2:0]            capture_slot;
  logic [32*SLOTS-1:0]   ring;
  logic [32*SLOTS-1:0]   second_ring;
  logic                  ring_fill;
  logic                  second_fill;

  always_ff @(posedge clk)
    capture_slot <= buffer_read_address[2:0];

  assign ring_fill   = capture_ring ? prefetch_capture : capture;
  assign second_fill = capture_ring ? capture : prefetch_capture;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
    logic        slot_clock;
    logic [31:0] word;

    rdt_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_fill & (capture_slot == 3'(slot))),
      .test_enable (test_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock)
      word <= buffer_read_data;

    assign ring[32*slot +: 32] = word;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : second_slots
    logic        slot_clock;
    logic [31:0] word;

    rdt_clock_gate u_gate (
      .clk         (clk),
      .enable      (second_fill & (capture_slot == 3'(slot))),
      .test_enable (test_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock)
      word <= buffer_read_data;

    assign second_ring[32*slot +: 32] = word;
  end

  // SELECT COPIES
  // Each pair carries the ring that its issue saw, so that pairs of both
  // rings can be in flight across a handover.
  logic       issue_valid;
  logic       issue_clock;
  logic [4:0] issue_start;
  logic       issue_gap;
  logic       issue_ring;
  logic       select_valid;
  logic       select_clock;
  logic [4:0] select_start;
  logic       select_gap;
  logic       select_ring;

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
    issue_ring  <= running_ring;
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
    select_ring  <= issue_ring;
  end

  // SNAPSHOT
  logic [32*SLOTS-1:0]   ring_selected;
  logic [64*SLOTS-1:0]   ring_twice;
  logic [8*TAPS+15:0]    rotated;
  logic                  snapshot_clock;

  assign ring_selected = select_ring ? second_ring : ring;
  assign ring_twice    = {ring_selected, ring_selected};
  assign rotated       = ring_twice[8*select_start +: 8*TAPS+16];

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
