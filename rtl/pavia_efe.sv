// Pavia-EFE importance-sampling error-floor emulation engine.
module pavia_efe #(
  parameter int NUM_GENERATORS = 3
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         preset_n,

  // CAPTURE STREAM
  output logic [255:0] cap_tdata,
  output logic         cap_tvalid,
  input  logic         cap_tready,
  output logic         cap_tlast,

  // RESULT STREAM
  output logic [63:0]  res_tdata,
  output logic         res_tvalid,
  input  logic         res_tready,

  // LOAD STREAM
  input  logic [63:0]  load_tdata,
  input  logic         load_tvalid,
  output logic         load_tready,
  input  logic         load_tlast,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int FIFO_DEPTH = (NUM_GENERATORS == 3) ? 7 :
                              (NUM_GENERATORS == 4) ? 14 :
                              (NUM_GENERATORS == 5) ? 25 : 40;

  // UNUSED INPUTS
  // The scan chains, and scan_en at the clock gates, are connected after synthesis. The APB address is a byte
  // address whose two low bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_inputs = {scan_en, scan_in, apb_paddr[1:0]};
  assign scan_out      = '0;

  // RESETS
  logic rst;                       // core reset in clk
  logic apb_rst_in_core;
  logic prst;                      // APB reset in pclk
  logic core_rst_in_apb;
  logic core_hold;                 // core ends of the crossings in reset
  logic apb_hold;                  // APB ends of the crossings in reset
  logic apb_held;                  // APB ends acknowledged held, in clk

  reset_sync u_rst_core (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  reset_sync u_rst_apb_in_core (
    .clk       (clk),
    .reset_n   (preset_n),
    .scan_mode (scan_mode),
    .rst       (apb_rst_in_core)
  );

  reset_sync u_rst_apb (
    .clk       (pclk),
    .reset_n   (preset_n),
    .scan_mode (scan_mode),
    .rst       (prst)
  );

  reset_sync u_rst_core_in_apb (
    .clk       (pclk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst_in_apb)
  );

  cdc_reset_bridge u_cdc_reset (
    .clk             (clk),
    .core_rst        (rst),
    .apb_rst_in_core (apb_rst_in_core),
    .core_hold       (core_hold),
    .apb_held        (apb_held),
    .pclk            (pclk),
    .apb_rst         (prst),
    .core_rst_in_apb (core_rst_in_apb),
    .apb_hold        (apb_hold)
  );

  // APB REGISTERS
  logic         run;
  logic         snapshot_issue;
  logic         clear_issue;
  logic         snapshot_pending;
  logic         clear_pending;
  logic         busy_sync;
  logic         done_sync;
  logic         load_open_sync;
  logic [3:0]   iter_limit;
  logic [31:0]  frame_limit;
  logic [6:0]   set_first;
  logic [6:0]   set_last;
  logic [15:0]  frames_per_set;
  logic [31:0]  seed;
  logic [11:0]  channel_offset;
  logic [7:0]   channel_scale;
  logic [11:0]  bias_mean;
  logic [15:0]  weight_slope;
  logic [31:0]  weight_bias;
  logic         record_all;
  logic [31:0]  snap_frames;
  logic [31:0]  snap_failures;
  logic [31:0]  snap_bit_errors;
  logic [95:0]  snap_acc;
  logic [8:0]   snap_load_words;

  apb_regs #(
    .NUM_GENERATORS (NUM_GENERATORS),
    .FIFO_DEPTH     (FIFO_DEPTH)
  ) u_regs (
    .pclk             (pclk),
    .rst              (prst),
    .core_rst         (core_rst_in_apb),
    .paddr            (apb_paddr[11:2]),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .pwdata           (apb_pwdata),
    .pstrb            (apb_pstrb),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .busy             (busy_sync),
    .done             (done_sync),
    .load_open        (load_open_sync),
    .core_reset       (apb_hold),
    .snapshot_pending (snapshot_pending),
    .clear_pending    (clear_pending),
    .snapshot_issue   (snapshot_issue),
    .clear_issue      (clear_issue),
    .snap_frames      (snap_frames),
    .snap_failures    (snap_failures),
    .snap_bit_errors  (snap_bit_errors),
    .snap_acc         (snap_acc),
    .snap_load_words  (snap_load_words),
    .run              (run),
    .iter_limit       (iter_limit),
    .frame_limit      (frame_limit),
    .set_first        (set_first),
    .set_last         (set_last),
    .frames_per_set   (frames_per_set),
    .seed             (seed),
    .channel_offset   (channel_offset),
    .channel_scale    (channel_scale),
    .bias_mean        (bias_mean),
    .weight_slope     (weight_slope),
    .weight_bias      (weight_bias),
    .record_all       (record_all)
  );

  // CROSSINGS
  logic         run_request;
  logic         snapshot;
  logic         clear;
  logic         status_busy;
  logic         status_done;
  logic         status_load_open;
  logic         config_load;
  logic [178:0] config_copy;
  logic [3:0]   run_iter_limit;
  logic [31:0]  run_frame_limit;
  logic [6:0]   run_set_first;
  logic [6:0]   run_set_last;
  logic [15:0]  run_frames_per_set;
  logic [31:0]  run_seed;
  logic [11:0]  run_channel_offset;
  logic [7:0]   run_channel_scale;
  logic [11:0]  run_bias_mean;
  logic [15:0]  run_weight_slope;
  logic [31:0]  run_weight_bias;
  logic         run_record_all;

  cdc_sync_clear u_cdc_run (
    .clk      (clk),
    .clear    (core_hold),
    .async_in (run),
    .sync_out (run_request)
  );

  // The status flags report the engine itself, so they keep tracking through a reset of the APB side.
  cdc_sync #(
    .WIDTH (3)
  ) u_cdc_status (
    .clk      (pclk),
    .async_in ({status_load_open, status_done, status_busy}),
    .sync_out ({load_open_sync, done_sync, busy_sync})
  );

  cdc_command u_cdc_snapshot (
    .source_clk   (pclk),
    .source_clear (apb_hold),
    .issue        (snapshot_issue),
    .pending      (snapshot_pending),
    .target_clk   (clk),
    .target_clear (core_hold),
    .command      (snapshot)
  );

  cdc_command u_cdc_clear (
    .source_clk   (pclk),
    .source_clear (apb_hold),
    .issue        (clear_issue),
    .pending      (clear_pending),
    .target_clk   (clk),
    .target_clear (core_hold),
    .command      (clear)
  );

  // Configuration writes are refused while the run request is set, so the registers hold still from before the
  // synchronized request rises until the copy is taken.
  cdc_held_data #(
    .WIDTH (179)
  ) u_cdc_config (
    .clk      (clk),
    .load     (config_load),
    .held_in  ({iter_limit, frame_limit, set_first, set_last, frames_per_set, seed, channel_offset, channel_scale,
                bias_mean, weight_slope, weight_bias, record_all}),
    .data_out (config_copy)
  );

  assign {run_iter_limit, run_frame_limit, run_set_first, run_set_last, run_frames_per_set, run_seed,
          run_channel_offset, run_channel_scale, run_bias_mean, run_weight_slope, run_weight_bias,
          run_record_all} = config_copy;

  // SEQUENCER
  logic         run_start;
  logic         flush;
  logic         frame_ready;
  logic         frame_half;
  logic [31:0]  frame_weight;
  logic         frame_take;
  logic         half_release;
  logic         engine_busy;
  logic         load_open;
  logic [8:0]   load_words;
  logic         decoder_idle;
  logic         decoder_done;
  logic         decoder_start;
  logic         decoder_half;
  logic         failure_ready;
  logic [31:0]  decode_weight;
  logic [15:0]  decode_stamp;

  frame_seq u_seq (
    .clk              (clk),
    .rst              (rst),
    .run_request      (run_request),
    .frame_limit      (run_frame_limit),
    .config_load      (config_load),
    .status_busy      (status_busy),
    .status_done      (status_done),
    .status_load_open (status_load_open),
    .run_start        (run_start),
    .flush            (flush),
    .frame_ready      (frame_ready),
    .frame_half       (frame_half),
    .frame_weight     (frame_weight),
    .frame_take       (frame_take),
    .half_release     (half_release),
    .engine_busy      (engine_busy),
    .load_open        (load_open),
    .decoder_idle     (decoder_idle),
    .decoder_done     (decoder_done),
    .decoder_start    (decoder_start),
    .decoder_half     (decoder_half),
    .failure_ready    (failure_ready),
    .weight           (decode_weight),
    .stamp            (decode_stamp)
  );

  // NOISE GENERATORS
  logic                         stall;
  logic [NUM_GENERATORS-1:0]    gen_step;
  logic [NUM_GENERATORS-1:0]    sample_valid;
  logic [12*NUM_GENERATORS-1:0] samples;

  for (genvar g = 0; g < NUM_GENERATORS; g++) begin : g_gen
    noise_gen #(
      .GENERATOR_INDEX (g)
    ) u_gen (
      .clk          (clk),
      .rst          (rst),
      .run_start    (run_start),
      .flush        (flush),
      .seed         (run_seed),
      .stall        (stall),
      .step         (gen_step[g]),
      .sample_valid (sample_valid[g]),
      .sample       (samples[12*g +: 12])
    );
  end

  // BIAS INJECTOR
  logic [NUM_GENERATORS-1:0]   llr_valid;
  logic                        llr_last;
  logic [6*NUM_GENERATORS-1:0] llr;
  logic                        weight_valid;
  logic [31:0]                 weight;

  bias_inject #(
    .NUM_GENERATORS (NUM_GENERATORS)
  ) u_bias (
    .clk            (clk),
    .rst            (rst),
    .run_start      (run_start),
    .flush          (flush),
    .engine_busy    (engine_busy),
    .channel_offset (run_channel_offset),
    .channel_scale  (run_channel_scale),
    .bias_mean      (run_bias_mean),
    .weight_slope   (run_weight_slope),
    .weight_bias    (run_weight_bias),
    .set_first      (run_set_first),
    .set_last       (run_set_last),
    .frames_per_set (run_frames_per_set),
    .load_tdata     (load_tdata),
    .load_tvalid    (load_tvalid),
    .load_tready    (load_tready),
    .load_tlast     (load_tlast),
    .load_open      (load_open),
    .load_words     (load_words),
    .stall          (stall),
    .gen_step       (gen_step),
    .sample_valid   (sample_valid),
    .samples        (samples),
    .llr_valid      (llr_valid),
    .llr_last       (llr_last),
    .llr            (llr),
    .weight_valid   (weight_valid),
    .weight         (weight)
  );

  // LOADER
  logic         load_valid;
  logic         load_half;
  logic [5:0]   load_column;
  logic [191:0] load_llr;
  logic         load_ready;

  llr_loader #(
    .NUM_GENERATORS (NUM_GENERATORS)
  ) u_loader (
    .clk          (clk),
    .rst          (rst),
    .run_start    (run_start),
    .flush        (flush),
    .llr_valid    (llr_valid),
    .llr_last     (llr_last),
    .llr          (llr),
    .weight_valid (weight_valid),
    .weight       (weight),
    .stall        (stall),
    .frame_ready  (frame_ready),
    .frame_half   (frame_half),
    .frame_weight (frame_weight),
    .frame_take   (frame_take),
    .half_release (half_release),
    .load_valid   (load_valid),
    .load_half    (load_half),
    .load_column  (load_column),
    .load_llr     (load_llr),
    .load_ready   (load_ready)
  );

  // DECODER
  logic [3:0]   done_iterations;
  logic [11:0]  done_errors;
  logic [2:0]   beat;
  logic [255:0] beat_data;

  ldpc_decoder u_decoder (
    .clk             (clk),
    .rst             (rst),
    .start           (decoder_start),
    .start_half      (decoder_half),
    .iter_limit      (run_iter_limit),
    .idle            (decoder_idle),
    .done            (decoder_done),
    .done_iterations (done_iterations),
    .done_errors     (done_errors),
    .load_valid      (load_valid),
    .load_half       (load_half),
    .load_column     (load_column),
    .load_llr        (load_llr),
    .load_ready      (load_ready),
    .beat            (beat),
    .beat_data       (beat_data)
  );

  // FAILURE UNIT
  failure_unit u_failure (
    .clk             (clk),
    .rst             (rst),
    .apb_held        (apb_held),
    .done            (decoder_done),
    .done_iterations (done_iterations),
    .done_errors     (done_errors),
    .beat            (beat),
    .beat_data       (beat_data),
    .frame_weight    (decode_weight),
    .frame_stamp     (decode_stamp),
    .record_all      (run_record_all),
    .ready           (failure_ready),
    .snapshot        (snapshot),
    .clear           (clear),
    .load_words      (load_words),
    .snap_frames     (snap_frames),
    .snap_failures   (snap_failures),
    .snap_bit_errors (snap_bit_errors),
    .snap_acc        (snap_acc),
    .snap_load_words (snap_load_words),
    .cap_tdata       (cap_tdata),
    .cap_tvalid      (cap_tvalid),
    .cap_tready      (cap_tready),
    .cap_tlast       (cap_tlast),
    .res_tdata       (res_tdata),
    .res_tvalid      (res_tvalid),
    .res_tready      (res_tready)
  );

endmodule
