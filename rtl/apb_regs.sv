// APB register file in the pclk domain.
module apb_regs #(
  parameter int NUM_GENERATORS = 4,
  parameter int FIFO_DEPTH     = 14
) (
  input  logic        pclk,
  input  logic        rst,                // APB reset
  input  logic        core_rst,           // core reset seen in pclk

  // APB
  input  logic [11:2] paddr,        // byte address bits 1:0 are ignored
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // STATUS AND COMMANDS
  input  logic        busy,               // synchronized
  input  logic        done,               // synchronized
  input  logic        load_open,          // synchronized
  input  logic        core_reset,         // crossing ends held in reset
  input  logic        snapshot_pending,
  input  logic        clear_pending,
  output logic        snapshot_issue,
  output logic        clear_issue,

  // SNAPSHOT, HELD IN THE CORE DOMAIN
  input  logic [31:0] snap_frames,
  input  logic [31:0] snap_failures,
  input  logic [31:0] snap_bit_errors,
  input  logic [95:0] snap_acc,
  input  logic [8:0]  snap_load_words,

  // CONFIGURATION
  output logic        run,
  output logic [3:0]  iter_limit,
  output logic [31:0] frame_limit,
  output logic [6:0]  set_first,
  output logic [6:0]  set_last,
  output logic [15:0] frames_per_set,
  output logic [31:0] seed,
  output logic [11:0] channel_offset,
  output logic [7:0]  channel_scale,
  output logic [11:0] bias_mean,
  output logic [15:0] weight_slope,
  output logic [31:0] weight_bias,
  output logic        record_all
);

  localparam logic [31:0] BLOCK_ID = 32'h5045_4645;

  typedef enum logic [4:0] {
    REG_ID,
    REG_CTRL,
    REG_STATUS,
    REG_COMMAND,
    REG_ITER_LIMIT,
    REG_FRAME_LIMIT,
    REG_SET_RANGE,
    REG_FRAMES_PER_SET,
    REG_SEED,
    REG_CHANNEL,
    REG_BIAS_MEAN,
    REG_WEIGHT_SLOPE,
    REG_WEIGHT_BIAS,
    REG_OPTIONS,
    REG_PARAMS,
    REG_SNAP_FRAMES,
    REG_SNAP_FAILURES,
    REG_SNAP_BIT_ERRORS,
    REG_SNAP_ACC_0,
    REG_SNAP_ACC_1,
    REG_SNAP_ACC_2,
    REG_SNAP_LOAD_WORDS,
    REG_NONE
  } register_t;

  register_t   register_sel;
  logic        is_config;
  logic        is_snap;
  logic        respond;
  logic        refused;
  logic        read_snap;
  logic [31:0] local_word;
  logic [31:0] snap_word;
  logic [31:0] read_word;
  logic [31:0] byte_mask;
  logic [31:0] written;
  logic        ready_q;
  logic        write_q;            // accepted write waiting for the end of its access phase
  logic        transfer_end;

  // ADDRESS DECODE
  always_comb begin
    case (paddr[11:2])
      10'h000: register_sel = REG_ID;
      10'h001: register_sel = REG_CTRL;
      10'h002: register_sel = REG_STATUS;
      10'h003: register_sel = REG_COMMAND;
      10'h004: register_sel = REG_ITER_LIMIT;
      10'h005: register_sel = REG_FRAME_LIMIT;
      10'h006: register_sel = REG_SET_RANGE;
      10'h007: register_sel = REG_FRAMES_PER_SET;
      10'h008: register_sel = REG_SEED;
      10'h009: register_sel = REG_CHANNEL;
      10'h00A: register_sel = REG_BIAS_MEAN;
      10'h00B: register_sel = REG_WEIGHT_SLOPE;
      10'h00C: register_sel = REG_WEIGHT_BIAS;
      10'h00D: register_sel = REG_OPTIONS;
      10'h00F: register_sel = REG_PARAMS;
      10'h010: register_sel = REG_SNAP_FRAMES;
      10'h011: register_sel = REG_SNAP_FAILURES;
      10'h012: register_sel = REG_SNAP_BIT_ERRORS;
      10'h013: register_sel = REG_SNAP_ACC_0;
      10'h014: register_sel = REG_SNAP_ACC_1;
      10'h015: register_sel = REG_SNAP_ACC_2;
      10'h016: register_sel = REG_SNAP_LOAD_WORDS;
      default: register_sel = REG_NONE;
    endcase
  end

  // The configuration and snapshot registers are consecutive in the enumeration.
  assign is_config = (register_sel >= REG_ITER_LIMIT) && (register_sel <= REG_OPTIONS);
  assign is_snap   = (register_sel >= REG_SNAP_FRAMES) && (register_sel <= REG_SNAP_LOAD_WORDS);

  // REFUSED ACCESSES
  always_comb begin
    refused = 1'b0;
    if (pwrite) begin
      case (register_sel)
        REG_CTRL:    refused = core_reset & pstrb[0] & pwdata[0];
        REG_COMMAND: refused = core_reset | (written[0] & snapshot_pending) | (written[1] & clear_pending);
        REG_ID, REG_STATUS, REG_PARAMS, REG_NONE: refused = 1'b1;
        default:     refused = is_snap | (is_config & (run | busy));
      endcase
    end else begin
      refused = (register_sel == REG_NONE) | (is_snap & (core_reset | snapshot_pending));
    end
  end

  // READ DATA
  always_comb begin
    local_word = '0;
    case (register_sel)
      REG_ID:             local_word = BLOCK_ID;
      REG_CTRL:           local_word[0] = run;
      REG_STATUS:         local_word[5:0] = {load_open, clear_pending, snapshot_pending, core_reset, done, busy};
      REG_ITER_LIMIT:     local_word[3:0] = iter_limit;
      REG_FRAME_LIMIT:    local_word = frame_limit;
      REG_SET_RANGE:      local_word[14:0] = {set_last, 1'b0, set_first};
      REG_FRAMES_PER_SET: local_word[15:0] = frames_per_set;
      REG_SEED:           local_word = seed;
      REG_CHANNEL:        local_word[23:0] = {channel_scale, 4'd0, channel_offset};
      REG_BIAS_MEAN:      local_word[11:0] = bias_mean;
      REG_WEIGHT_SLOPE:   local_word[15:0] = weight_slope;
      REG_WEIGHT_BIAS:    local_word = weight_bias;
      REG_OPTIONS:        local_word[0] = record_all;
      REG_PARAMS:         local_word[15:0] = {8'(FIFO_DEPTH), 4'd0, 4'(NUM_GENERATORS)};
      default:            local_word = '0;
    endcase
  end

  always_comb begin
    case (register_sel)
      REG_SNAP_FRAMES:     snap_word = snap_frames;
      REG_SNAP_FAILURES:   snap_word = snap_failures;
      REG_SNAP_BIT_ERRORS: snap_word = snap_bit_errors;
      REG_SNAP_ACC_0:      snap_word = snap_acc[31:0];
      REG_SNAP_ACC_1:      snap_word = snap_acc[63:32];
      REG_SNAP_ACC_2:      snap_word = snap_acc[95:64];
      default:             snap_word = {23'd0, snap_load_words};
    endcase
  end

  // The snapshot words come from core flops, which hold still from the acknowledge until the next SNAPSHOT
  // command, and a read is refused while that command is pending. The select therefore follows from the
  // synchronized acknowledge.
  assign read_snap = is_snap & ~pwrite & ~core_reset & ~snapshot_pending;

  always_comb begin
    if (read_snap) begin
      read_word = snap_word;
    end else if (!pwrite && !refused) begin
      read_word = local_word;
    end else begin
      read_word = '0;
    end
  end

  // RESPONSE
  // The response is decided in the setup phase and registered, so every transfer completes in its first access
  // cycle. An access whose setup phase fell in reset is answered one cycle later.
  assign respond      = psel & ~ready_q;
  assign transfer_end = psel & penable & ready_q;

  always_ff @(posedge pclk) begin
    if (rst) begin
      ready_q <= 1'b0;
      pslverr <= 1'b0;
      write_q <= 1'b0;
    end else begin
      ready_q <= respond;
      if (respond) begin
        pslverr <= refused;
        write_q <= pwrite & ~refused;
      end
    end
  end

  assign pready = ready_q & ~rst;

  cdc_held_data #(
    .WIDTH (32)
  ) u_cdc_read (
    .clk      (pclk),
    .load     (respond),
    .held_in  (read_word),
    .data_out (prdata)
  );

  // WRITES
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      byte_mask[8*i +: 8] = {8{pstrb[i]}};
    end
  end

  assign written = pwdata & byte_mask;

  always_ff @(posedge pclk) begin
    if (rst) begin
      iter_limit     <= 4'hF;
      frame_limit    <= '0;
      set_first      <= 7'h00;
      set_last       <= 7'h7F;
      frames_per_set <= '0;
      seed           <= 32'h1234_5678;
      channel_offset <= 12'h400;
      channel_scale  <= 8'h40;
      bias_mean      <= '0;
      weight_slope   <= '0;
      weight_bias    <= '0;
      record_all     <= 1'b0;
    end else if (transfer_end && write_q) begin
      case (register_sel)
        REG_ITER_LIMIT: begin
          if (pstrb[0]) iter_limit <= pwdata[3:0];
        end
        REG_FRAME_LIMIT: begin
          frame_limit <= (frame_limit & ~byte_mask) | written;
        end
        REG_SET_RANGE: begin
          if (pstrb[0]) set_first <= pwdata[6:0];
          if (pstrb[1]) set_last <= pwdata[14:8];
        end
        REG_FRAMES_PER_SET: begin
          frames_per_set <= (frames_per_set & ~byte_mask[15:0]) | written[15:0];
        end
        REG_SEED: begin
          seed <= (seed & ~byte_mask) | written;
        end
        REG_CHANNEL: begin
          channel_offset <= (channel_offset & ~byte_mask[11:0]) | written[11:0];
          if (pstrb[2]) channel_scale <= pwdata[23:16];
        end
        REG_BIAS_MEAN: begin
          bias_mean <= (bias_mean & ~byte_mask[11:0]) | written[11:0];
        end
        REG_WEIGHT_SLOPE: begin
          weight_slope <= (weight_slope & ~byte_mask[15:0]) | written[15:0];
        end
        REG_WEIGHT_BIAS: begin
          weight_bias <= (weight_bias & ~byte_mask) | written;
        end
        REG_OPTIONS: begin
          if (pstrb[0]) record_all <= pwdata[0];
        end
        default: begin
        end
      endcase
    end
  end

  // RUN REQUEST
  // A core reset clears the request, so the engine stays idle until software sets it again.
  always_ff @(posedge pclk) begin
    if (rst || core_rst) begin
      run <= 1'b0;
    end else if (transfer_end && write_q && register_sel == REG_CTRL && pstrb[0]) begin
      run <= pwdata[0];
    end
  end

  // COMMANDS
  // Both command bits are in byte lane 0, so a write whose pstrb[0] is low issues no command.
  assign snapshot_issue = transfer_end & write_q & (register_sel == REG_COMMAND) & written[0];
  assign clear_issue    = transfer_end & write_q & (register_sel == REG_COMMAND) & written[1];

endmodule
