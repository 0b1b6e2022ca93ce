// Resampling delay tracker for one polarization of one dish.
module rdt #(
  parameter int TAPS        = 20,
  parameter int COEF_MACROS = (12 * TAPS + 31) / 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // INGRESS
  input  logic        in_valid,
  input  logic [31:0] in_data,

  // EGRESS
  output logic        out_valid,
  output logic [63:0] out_data,

  // HOST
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

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic test_enable;
  logic core_rst_n;
  logic fabric_rst_n;

  // Chains are stitched after the first placement.
  assign test_enable = scan_en | test_mode;
  assign scan_out    = 8'h00;

  // RESETS
  rdt_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rdt_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // HOST INTERFACE
  logic        core_enable;
  logic        load_request;
  logic [47:0] load_x;
  logic [47:0] load_d1;
  logic [47:0] load_d2;
  logic [47:0] load_k;
  logic [31:0] load_freq;
  logic [31:0] load_phase;
  logic        load_take;
  logic [1:0]  load_result;
  logic        access_request;
  logic        access_write;
  logic [8:0]  access_phase;
  logic [2:0]  access_macro;
  logic [31:0] access_write_data;
  logic        access_take;
  logic [31:0] access_read_data;
  logic        access_error;
  logic        model_valid;
  logic        load_pending;
  logic        overrun_event;
  logic        clamp_event;

  rdt_host_if #(
    .TAPS        (TAPS),
    .COEF_MACROS (COEF_MACROS)
  ) u_host_if (
    .test_enable       (test_enable),
    .hclk              (hclk),
    .hresetn           (fabric_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .core_enable       (core_enable),
    .load_request      (load_request),
    .load_x            (load_x),
    .load_d1           (load_d1),
    .load_d2           (load_d2),
    .load_k            (load_k),
    .load_freq         (load_freq),
    .load_phase        (load_phase),
    .load_take         (load_take),
    .load_result       (load_result),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_phase      (access_phase),
    .access_macro      (access_macro),
    .access_write_data (access_write_data),
    .access_take       (access_take),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .model_valid       (model_valid),
    .load_pending      (load_pending),
    .overrun_event     (overrun_event),
    .clamp_event       (clamp_event)
  );

  // INGRESS AND DELAY BUFFER
  logic        buffer_write_enable;
  logic [8:0]  buffer_write_address;
  logic [31:0] buffer_write_data;
  logic        buffer_read_enable;
  logic [8:0]  buffer_read_address;
  logic [31:0] buffer_read_data;
  logic [15:0] write_count;
  logic [15:0] available_count;

  rdt_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .buffer_enable     (buffer_write_enable),
    .buffer_address    (buffer_write_address),
    .buffer_write_data (buffer_write_data),
    .write_count       (write_count),
    .available_count   (available_count)
  );

  rdt_sram u_delay_buffer (
    .clk         (clk),
    .enable0     (buffer_write_enable),
    .write0      (1'b1),
    .mask0       (4'hF),
    .address0    (buffer_write_address),
    .write_data0 (buffer_write_data),
    .read_data0  (),
    .enable1     (buffer_read_enable),
    .address1    (buffer_read_address),
    .read_data1  (buffer_read_data)
  );

  // DELAY MODEL AND WINDOW
  logic        model_active;
  logic [13:0] first_word;
  logic [13:0] last_word;
  logic        window_held;
  logic        load_apply;
  logic        prefetch_start;
  logic [13:0] prefetch_first_word;
  logic        pair_valid;
  logic [8:0]  phase_a;
  logic [8:0]  phase_b;
  logic [4:0]  start_sample;
  logic        start_gap;
  logic        nco_load;
  logic [31:0] nco_phase;
  logic [31:0] nco_freq;

  rdt_delay_model #(
    .TAPS (TAPS)
  ) u_delay_model (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .core_enable     (core_enable),
    .load_request    (load_request),
    .load_x          (load_x),
    .load_d1         (load_d1),
    .load_d2         (load_d2),
    .load_k          (load_k),
    .load_freq       (load_freq),
    .load_phase      (load_phase),
    .load_take       (load_take),
    .load_result     (load_result),
    .write_count     (write_count),
    .available_count (available_count),
    .model_active    (model_active),
    .first_word      (first_word),
    .last_word       (last_word),
    .window_held     (window_held),
    .load_apply      (load_apply),
    .prefetch_start  (prefetch_start),
    .prefetch_first_word (prefetch_first_word),
    .pair_valid      (pair_valid),
    .phase_a         (phase_a),
    .phase_b         (phase_b),
    .start_sample    (start_sample),
    .start_gap       (start_gap),
    .nco_load        (nco_load),
    .nco_phase       (nco_phase),
    .nco_freq        (nco_freq),
    .model_valid     (model_valid),
    .load_pending    (load_pending),
    .overrun_event   (overrun_event),
    .clamp_event     (clamp_event)
  );

  logic                window_valid;
  logic [8*TAPS-1:0]   window_a;
  logic [8*TAPS-1:0]   window_b;

  rdt_window #(
    .TAPS (TAPS)
  ) u_window (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (test_enable),
    .write_count         (write_count[15:2]),
    .write_enable        (buffer_write_enable),
    .write_address       (buffer_write_address),
    .model_active        (model_active),
    .first_word          (first_word),
    .last_word           (last_word),
    .window_held         (window_held),
    .load_apply          (load_apply),
    .prefetch_start      (prefetch_start),
    .prefetch_first_word (prefetch_first_word),
    .pair_valid          (pair_valid),
    .start_sample        (start_sample),
    .start_gap           (start_gap),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .window_valid        (window_valid),
    .window_a            (window_a),
    .window_b            (window_b)
  );

  // COEFFICIENTS
  logic                coef_valid;
  logic [12*TAPS-1:0]  coef_a;
  logic [12*TAPS-1:0]  coef_b;

  rdt_coef_store #(
    .TAPS        (TAPS),
    .COEF_MACROS (COEF_MACROS)
  ) u_coef_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .core_enable       (core_enable),
    .pair_valid        (pair_valid),
    .phase_a           (phase_a),
    .phase_b           (phase_b),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_phase      (access_phase),
    .access_macro      (access_macro),
    .access_write_data (access_write_data),
    .access_take       (access_take),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .coef_valid        (coef_valid),
    .coef_a            (coef_a),
    .coef_b            (coef_b)
  );

  // FILTERS
  logic        filter_valid;
  logic [15:0] filter_a;
  logic [15:0] filter_b;

  rdt_interpolator #(
    .TAPS (TAPS)
  ) u_interpolator (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .window_valid (window_valid),
    .window_a     (window_a),
    .window_b     (window_b),
    .coef_valid   (coef_valid),
    .coef_a       (coef_a),
    .coef_b       (coef_b),
    .filter_valid (filter_valid),
    .filter_a     (filter_a),
    .filter_b     (filter_b)
  );

  // FREQUENCY SHIFT AND EGRESS
  logic        mix_valid;
  logic [63:0] mix_data;

  rdt_freq_shift u_freq_shift (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .pair_valid   (pair_valid),
    .nco_load     (nco_load),
    .nco_phase    (nco_phase),
    .nco_freq     (nco_freq),
    .filter_valid (filter_valid),
    .filter_a     (filter_a),
    .filter_b     (filter_b),
    .mix_valid    (mix_valid),
    .mix_data     (mix_data)
  );

  rdt_egress u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .mix_valid   (mix_valid),
    .mix_data    (mix_data),
    .out_valid   (out_valid),
    .out_data    (out_data)
  );

endmodule
