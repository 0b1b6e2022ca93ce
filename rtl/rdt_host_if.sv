// AHB-Lite host registers and their crossings into the core domain.
module rdt_host_if #(
  parameter int TAPS        = 16,
  parameter int COEF_MACROS = (12 * TAPS + 31) / 32
) (
  input  logic        test_enable,

  // FABRIC DOMAIN
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        core_enable,

  output logic        load_request,
  output logic [47:0] load_x,
  output logic [47:0] load_d1,
  output logic [47:0] load_d2,
  output logic [47:0] load_k,
  output logic [31:0] load_freq,
  output logic [31:0] load_phase,
  input  logic        load_take,
  input  logic [1:0]  load_result,

  output logic        access_request,
  output logic        access_write,
  output logic [8:0]  access_phase,
  output logic [2:0]  access_macro,
  output logic [31:0] access_write_data,
  input  logic        access_take,
  input  logic [31:0] access_read_data,
  input  logic        access_error,

  input  logic        model_valid,
  input  logic        load_pending,
  input  logic        overrun_event,
  input  logic        clamp_event
);

  localparam logic [5:0] CONTROL_OFFSET  = 6'h00;
  localparam logic [5:0] STATUS_OFFSET   = 6'h01;
  localparam logic [5:0] OVERRUN_OFFSET  = 6'h02;
  localparam logic [5:0] CONFIG_OFFSET   = 6'h03;
  localparam logic [5:0] STAGING_FIRST   = 6'h04;  // X_LO
  localparam logic [5:0] STAGING_LAST    = 6'h0D;  // NCO_PHASE
  localparam logic [5:0] ARM_OFFSET      = 6'h0E;
  localparam int         STAGING_WORDS   = 10;

  localparam logic [31:0] CONFIG_VALUE = {20'h0, 4'(COEF_MACROS), 8'(TAPS)};

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_ERROR_FIRST,
    BUS_ERROR_LAST,
    BUS_ACCESS_WAIT,
    BUS_ACCESS_DONE
  } bus_state_t;

  bus_state_t  bus_state;
  logic        core_running;        // hclk
  logic        core_in_reset;
  logic        fabric_running;      // clk
  logic        fabric_in_reset;
  logic        control_enable;
  logic        enable_current;
  logic        transfer;
  logic        size_ok;
  logic        register_space;
  logic        coef_space;
  logic [5:0]  offset;
  logic        register_error;
  logic        coef_error;
  logic        transfer_error;
  logic        register_read_phase;
  logic        register_write_phase;
  logic        access_start;
  logic        address_clock;
  logic [11:0] address_held;        // haddr[13:2] of the transfer in its data phase
  logic        write_held;
  logic [5:0]  offset_held;
  logic [31:0] register_value;
  logic [31:0] staging_read [16];
  logic        arm;
  logic        load_busy;
  logic        load_done;
  logic [1:0]  load_response;
  logic        access_done;
  logic [32:0] access_response;
  logic        write_data_clock;
  logic        read_data_clock;
  logic [31:0] read_data_held;
  logic        core_enable_seen;
  logic        model_valid_seen;
  logic        load_pending_seen;
  logic [1:0]  clamp_gray;          // clk
  logic [15:0] overrun_gray;        // clk
  logic [1:0]  clamp_seen;
  logic [15:0] overrun_seen;
  logic [15:0] overrun_binary;
  logic [15:0] overrun_count;       // overrun_binary one cycle later
  logic [1:0]  clamp_previous;
  logic [2:0]  count_settle;        // ones shift in after the fabric reset
  logic        clamp_change;
  logic        overrun_change;
  logic        status_late;
  logic        status_invalid;
  logic        status_clamp;
  logic        status_overrun;
  logic        status_core_reset;
  logic [4:0]  status_clear;
  logic [31:0] status_value;

  // RESETS SEEN ACROSS
  // Both read as running after their own reset, so that a fabric reset alone
  // never shows as a core reset.
  rdt_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .clear    (1'b0),
    .data_in  (core_rst_n),
    .data_out (core_running)
  );

  assign core_in_reset = ~core_running;

  rdt_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_fabric_reset_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .clear    (1'b0),
    .data_in  (hresetn),
    .data_out (fabric_running)
  );

  assign fabric_in_reset = ~fabric_running;

  // ADDRESS PHASE
  assign transfer       = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;
  assign size_ok        = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign register_space = (ahb_haddr[15:8] == 8'h00);
  assign coef_space     = (ahb_haddr[15:14] == 2'b01);
  assign offset         = ahb_haddr[7:2];

  // A CONTROL write in its data phase decides a coefficient access taken in
  // the same cycle, so that an access right after clearing the enable is served.
  assign enable_current = (register_write_phase & (offset_held == CONTROL_OFFSET)) ? ahb_hwdata[0] : control_enable;

  always_comb begin
    register_error = 1'b0;
    if (ahb_hwrite) begin
      if (offset == CONTROL_OFFSET)
        register_error = core_in_reset;
      else if (offset >= STAGING_FIRST && offset <= STAGING_LAST)
        register_error = load_busy;
      else if (offset == ARM_OFFSET)
        register_error = load_busy | core_in_reset;
    end
  end

  assign coef_error = enable_current | core_in_reset | ({1'b0, ahb_haddr[4:2]} >= 4'(COEF_MACROS));

  assign transfer_error = ~size_ok
                        | ~(register_space | coef_space)
                        | (register_space & register_error)
                        | (coef_space & coef_error);

  assign arm = transfer & ~transfer_error & register_space & ahb_hwrite & (offset == ARM_OFFSET);

  // BUS STATE
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_state            <= BUS_IDLE;
      register_read_phase  <= 1'b0;
      register_write_phase <= 1'b0;
      access_start         <= 1'b0;
    end else begin
      register_read_phase  <= 1'b0;
      register_write_phase <= 1'b0;
      access_start         <= 1'b0;
      case (bus_state)
        BUS_ERROR_FIRST:
          bus_state <= BUS_ERROR_LAST;
        BUS_ACCESS_WAIT:
          if (core_in_reset)
            bus_state <= BUS_ERROR_FIRST;
          else if (access_done)
            bus_state <= access_response[32] ? BUS_ERROR_FIRST : BUS_ACCESS_DONE;
        default:
          if (!transfer) begin
            bus_state <= BUS_IDLE;
          end else if (transfer_error) begin
            bus_state <= BUS_ERROR_FIRST;
          end else if (coef_space) begin
            bus_state    <= BUS_ACCESS_WAIT;
            access_start <= 1'b1;
          end else begin
            bus_state            <= BUS_IDLE;
            register_read_phase  <= ~ahb_hwrite;
            register_write_phase <= ahb_hwrite;
          end
      endcase
    end
  end

  assign ahb_hreadyout = (bus_state != BUS_ERROR_FIRST) & (bus_state != BUS_ACCESS_WAIT);
  assign ahb_hresp     = (bus_state == BUS_ERROR_FIRST) | (bus_state == BUS_ERROR_LAST);

  // DATA PHASE ADDRESS
  // Also the held address of a coefficient access, since no transfer is taken
  // while the access waits.
  rdt_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (transfer),
    .test_enable (test_enable),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address_held <= ahb_haddr[13:2];
    write_held   <= ahb_hwrite;
  end

  assign offset_held = address_held[5:0];

  // CONTROL
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      control_enable <= 1'b0;
    else if (core_in_reset)
      control_enable <= 1'b0;
    else if (register_write_phase && offset_held == CONTROL_OFFSET)
      control_enable <= ahb_hwdata[0];
  end

  // STAGING REGISTERS
  // The gates also open in reset. A simulation that starts with the reset
  // already low sees no reset edge, and the gated banks would keep their start
  // values without a clock.
  for (genvar word = 0; word < STAGING_WORDS; word++) begin : staging
    localparam int BITS = (word < 8 && word % 2 == 1) ? 16 : 32;

    logic            word_clock;
    logic [BITS-1:0] value;

    rdt_clock_gate u_gate (
      .clk         (hclk),
      .enable      (~hresetn | (register_write_phase & (offset_held == STAGING_FIRST + 6'(word)))),
      .test_enable (test_enable),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock or negedge hresetn) begin
      if (!hresetn)
        value <= '0;
      else
        value <= ahb_hwdata[BITS-1:0];
    end

    assign staging_read[word] = 32'(value);
  end

  for (genvar word = STAGING_WORDS; word < 16; word++) begin : staging_unused
    assign staging_read[word] = 32'h0;
  end

  assign load_x     = {staging[1].value, staging[0].value};
  assign load_d1    = {staging[3].value, staging[2].value};
  assign load_d2    = {staging[5].value, staging[4].value};
  assign load_k     = {staging[7].value, staging[6].value};
  assign load_freq  = staging[8].value;
  assign load_phase = staging[9].value;

  // LOAD CROSSING
  rdt_cdc_handshake #(
    .RESPONSE_WIDTH (2)
  ) u_load_handshake (
    .test_enable          (test_enable),
    .source_clk           (hclk),
    .source_rst_n         (hresetn),
    .source_clear         (core_in_reset),
    .source_start         (arm),
    .source_busy          (load_busy),
    .source_done          (load_done),
    .source_response      (load_response),
    .destination_clk      (clk),
    .destination_rst_n    (core_rst_n),
    .destination_clear    (fabric_in_reset),
    .destination_request  (load_request),
    .destination_take     (load_take),
    .destination_response (load_result)
  );

  // COEFFICIENT ACCESS CROSSING
  rdt_clock_gate u_write_data_gate (
    .clk         (hclk),
    .enable      (access_start & write_held),
    .test_enable (test_enable),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock)
    access_write_data <= ahb_hwdata;

  assign access_write = write_held;
  assign access_phase = address_held[11:3];
  assign access_macro = address_held[2:0];

  rdt_cdc_handshake #(
    .RESPONSE_WIDTH (33)
  ) u_access_handshake (
    .test_enable          (test_enable),
    .source_clk           (hclk),
    .source_rst_n         (hresetn),
    .source_clear         (core_in_reset),
    .source_start         (access_start),
    .source_busy          (),
    .source_done          (access_done),
    .source_response      (access_response),
    .destination_clk      (clk),
    .destination_rst_n    (core_rst_n),
    .destination_clear    (fabric_in_reset),
    .destination_request  (access_request),
    .destination_take     (access_take),
    .destination_response ({access_error, access_read_data})
  );

  rdt_clock_gate u_read_data_gate (
    .clk         (hclk),
    .enable      (access_done & ~write_held),
    .test_enable (test_enable),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_data_clock)
    read_data_held <= access_response[31:0];

  // CORE ENABLE
  rdt_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_enable_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .clear    (fabric_in_reset),
    .data_in  (control_enable),
    .data_out (core_enable)
  );

  // CORE STATUS INTO FABRIC
  rdt_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_status_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .clear    (core_in_reset),
    .data_in  ({core_enable, model_valid, load_pending}),
    .data_out ({core_enable_seen, model_valid_seen, load_pending_seen})
  );

  // EVENT COUNTS
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clamp_gray   <= '0;
      overrun_gray <= '0;
    end else begin
      if (clamp_event)
        clamp_gray <= {clamp_gray[0], ~clamp_gray[1]};
      if (overrun_event)
        overrun_gray <= gray_increment(overrun_gray);
    end
  end

  rdt_sync #(
    .WIDTH  (18),
    .STAGES (2)
  ) u_count_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .clear    (core_in_reset),
    .data_in  ({clamp_gray, overrun_gray}),
    .data_out ({clamp_seen, overrun_seen})
  );

  assign overrun_binary = gray_to_binary(overrun_seen);

  // A fabric reset clears the synchronizer but not the core's counts. Until
  // the synchronizer has delivered them, for its depth plus one edge, the
  // previous counts are loaded and no change is flagged.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      count_settle <= '0;
    else
      count_settle <= {count_settle[1:0], 1'b1};
  end

  // A count moves at most two steps between hclk edges, so its two low binary
  // bits always change with it. The change is registered once more before it
  // sets a status bit, because a core reset drops the counts to zero at once
  // and the reset synchronizer may resolve a cycle after the count bits.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      clamp_previous <= '0;
      overrun_count  <= '0;
      clamp_change   <= 1'b0;
      overrun_change <= 1'b0;
    end else if (core_in_reset) begin
      clamp_previous <= '0;
      overrun_count  <= '0;
      clamp_change   <= 1'b0;
      overrun_change <= 1'b0;
    end else if (!count_settle[2]) begin
      clamp_previous <= clamp_seen;
      overrun_count  <= overrun_binary;
      clamp_change   <= 1'b0;
      overrun_change <= 1'b0;
    end else begin
      clamp_previous <= clamp_seen;
      overrun_count  <= overrun_binary;
      clamp_change   <= (clamp_seen != clamp_previous);
      overrun_change <= (overrun_binary[1:0] != overrun_count[1:0]);
    end
  end

  // STATUS
  assign status_clear = (register_write_phase && offset_held == STATUS_OFFSET) ? ahb_hwdata[4:0] : 5'b0;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_late       <= 1'b0;
      status_invalid    <= 1'b0;
      status_clamp      <= 1'b0;
      status_overrun    <= 1'b0;
      status_core_reset <= 1'b0;
    end else begin
      status_late       <= (status_late & ~status_clear[0]) | (load_done & load_response[0]);
      status_invalid    <= (status_invalid & ~status_clear[1]) | (load_done & load_response[1]);
      status_clamp      <= (status_clamp & ~status_clear[2]) | (clamp_change & ~core_in_reset);
      status_overrun    <= (status_overrun & ~status_clear[3]) | (overrun_change & ~core_in_reset);
      status_core_reset <= (status_core_reset & ~status_clear[4]) | core_in_reset;
    end
  end

  assign status_value = {19'h0,
                         core_in_reset,
                         core_enable_seen,
                         model_valid_seen,
                         load_pending_seen,
                         load_busy,
                         3'h0,
                         status_core_reset,
                         status_overrun,
                         status_clamp,
                         status_invalid,
                         status_late};

  // READ DATA
  always_comb begin
    register_value = 32'h0;
    case (offset_held)
      CONTROL_OFFSET: register_value = {31'h0, control_enable};
      STATUS_OFFSET:  register_value = status_value;
      OVERRUN_OFFSET: register_value = {16'h0, overrun_count};
      CONFIG_OFFSET:  register_value = CONFIG_VALUE;
      default:
        if (offset_held >= STAGING_FIRST && offset_held <= STAGING_LAST)
          register_value = staging_read[4'(offset_held - STAGING_FIRST)];
    endcase
  end

  always_comb begin
    if (register_read_phase)
      ahb_hrdata = register_value;
    else if (bus_state == BUS_ACCESS_DONE && !write_held)
      ahb_hrdata = read_data_held;
    else
      ahb_hrdata = 32'h0;
  end

  // GRAY CODE
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  // With even parity bit 0 flips, else the bit above the lowest one, and the
  // top bit where that would pass the end. This avoids a full conversion in the loop.
  function automatic logic [15:0] gray_increment(input logic [15:0] gray);
    logic        parity;
    logic [15:0] below;
    logic [15:0] flip;
    parity   = ^gray;
    below[0] = 1'b0;
    for (int i = 1; i < 16; i++)
      below[i] = below[i - 1] | gray[i - 1];
    flip[0] = ~parity;
    for (int i = 1; i < 15; i++)
      flip[i] = parity & gray[i - 1] & ~below[i - 1];
    flip[15] = parity & ((gray[14] & ~below[14]) | (gray[15] & ~below[15]));
    return gray ^ flip;
  endfunction

endmodule
