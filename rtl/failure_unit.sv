// Failure unit: frame counters, weight accumulator, result records and error-pattern capture.
module failure_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         apb_held,          // the reset handshake holds the APB ends

  // DECODER
  input  logic         done,              // frame stopped
  input  logic [3:0]   done_iterations,   // held until the next start
  input  logic [11:0]  done_errors,       // held until the next start
  output logic [2:0]   beat,
  input  logic [255:0] beat_data,

  // FRAME, FROM THE SEQUENCER
  input  logic [31:0]  frame_weight,      // L, held until the next start
  input  logic [15:0]  frame_stamp,       // held until the next start
  input  logic         record_all,
  output logic         ready,             // previous frame committed and handed to the output registers

  // COMMANDS AND SNAPSHOT
  input  logic         snapshot,
  input  logic         clear,
  input  logic [8:0]   load_words,
  output logic [31:0]  snap_frames,
  output logic [31:0]  snap_failures,
  output logic [31:0]  snap_bit_errors,
  output logic [95:0]  snap_acc,
  output logic [8:0]   snap_load_words,

  // CAPTURE STREAM
  output logic [255:0] cap_tdata,
  output logic         cap_tvalid,
  input  logic         cap_tready,
  output logic         cap_tlast,

  // RESULT STREAM
  output logic [63:0]  res_tdata,
  output logic         res_tvalid,
  input  logic         res_tready
);

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_WEIGHT,
    COMMIT_ADD,
    COMMIT_WRITE
  } commit_state_t;

  logic          failed;
  logic          failed_q;
  logic [11:0]   errors_q;
  logic          weight_valid;
  logic [95:0]   linear_weight;
  logic [95:0]   addend;
  commit_state_t commit_state;
  logic [2:0]    chunk;               // 16-bit chunk being summed
  logic          first_chunk;
  logic          last_chunk;
  logic          sum_load;
  logic [95:0]   acc_operand;         // shifted down a chunk a cycle during the sums
  logic [95:0]   addend_operand;
  logic [31:0]   frames_operand;
  logic [31:0]   failures_operand;
  logic [31:0]   bit_errors_operand;
  logic [16:0]   acc_chunk;
  logic [16:0]   frames_chunk;
  logic [16:0]   failures_chunk;
  logic [16:0]   bit_errors_chunk;
  logic [95:0]   acc_sum;
  logic [31:0]   frames_sum;
  logic [31:0]   failures_sum;
  logic [31:0]   bit_errors_sum;
  logic          acc_carry_q;
  logic          frames_carry_q;
  logic          failures_carry_q;
  logic          bit_errors_carry_q;
  logic          commit;
  logic [31:0]   frames;
  logic [31:0]   failures;
  logic [31:0]   bit_errors;
  logic [95:0]   acc;
  logic          capture_active;
  logic          capture_load;
  logic          capture_valid_q;
  logic          record_pending;
  logic          record_load;
  logic          record_valid_q;

  assign failed = |done_errors;

  always_ff @(posedge clk) begin
    if (done) begin
      failed_q <= failed;
      errors_q <= done_errors;
    end
  end

  // LINEAR WEIGHT
  weight_exp2 u_weight (
    .clk             (clk),
    .rst             (rst),
    .start           (done),
    .weight_integer  (frame_weight[31:16]),
    .weight_fraction (frame_weight[15:8]),
    .valid           (weight_valid),
    .linear_weight   (linear_weight)
  );

  assign addend = failed_q ? linear_weight : '0;

  // COMMIT SEQUENCE
  // The new counter values are summed 16 bits a cycle, and every counter is then written at one edge. A clear
  // during the sums restarts them from the cleared counters, and a clear at that edge wins over it.
  assign first_chunk = chunk == 3'd0;
  assign last_chunk  = chunk == 3'd5;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_state <= COMMIT_IDLE;
      chunk        <= '0;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (done) commit_state <= COMMIT_WEIGHT;
        end
        COMMIT_WEIGHT: begin
          chunk <= '0;
          if (weight_valid) commit_state <= COMMIT_ADD;
        end
        COMMIT_ADD: begin
          if (clear) begin
            chunk <= '0;
          end else if (last_chunk) begin
            commit_state <= COMMIT_WRITE;
          end else begin
            chunk <= chunk + 3'd1;
          end
        end
        default: begin
          commit_state <= COMMIT_IDLE;
        end
      endcase
    end
  end

  // Operands are loaded as the sums start, or restart after a clear, and each sum is shifted in from the top.
  // Part-selects with a variable index on the left side are avoided, because the RTL reader used for
  // synthesis dropped those writes.
  assign sum_load = (commit_state == COMMIT_WEIGHT && weight_valid) || (commit_state == COMMIT_ADD && clear);

  always_ff @(posedge clk) begin
    if (sum_load) begin
      acc_operand        <= clear ? '0 : acc;
      addend_operand     <= addend;
      frames_operand     <= clear ? '0 : frames;
      failures_operand   <= clear ? '0 : failures;
      bit_errors_operand <= clear ? '0 : bit_errors;
    end else if (commit_state == COMMIT_ADD) begin
      acc_operand        <= acc_operand >> 16;
      addend_operand     <= addend_operand >> 16;
      frames_operand     <= frames_operand >> 16;
      failures_operand   <= failures_operand >> 16;
      bit_errors_operand <= bit_errors_operand >> 16;
    end
  end

  assign acc_chunk        = {1'b0, acc_operand[15:0]} + {1'b0, addend_operand[15:0]}
                            + {16'd0, acc_carry_q & ~first_chunk};
  assign frames_chunk     = {1'b0, frames_operand[15:0]} + {16'd0, first_chunk | frames_carry_q};
  assign failures_chunk   = {1'b0, failures_operand[15:0]} + {16'd0, first_chunk ? failed_q : failures_carry_q};
  assign bit_errors_chunk = {1'b0, bit_errors_operand[15:0]}
                            + (first_chunk ? {5'd0, errors_q} : {16'd0, bit_errors_carry_q});

  always_ff @(posedge clk) begin
    if (commit_state == COMMIT_ADD && !clear) begin
      acc_carry_q <= acc_chunk[16];
      acc_sum     <= {acc_chunk[15:0], acc_sum[95:16]};
      if (chunk[2:1] == 2'd0) begin
        frames_carry_q     <= frames_chunk[16];
        frames_sum         <= {frames_chunk[15:0], frames_sum[31:16]};
        failures_carry_q   <= failures_chunk[16];
        failures_sum       <= {failures_chunk[15:0], failures_sum[31:16]};
        bit_errors_carry_q <= bit_errors_chunk[16];
        bit_errors_sum     <= {bit_errors_chunk[15:0], bit_errors_sum[31:16]};
      end
    end
  end

  assign commit = commit_state == COMMIT_WRITE;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      frames     <= '0;
      failures   <= '0;
      bit_errors <= '0;
      acc        <= '0;
    end else if (commit) begin
      frames     <= frames_sum;
      failures   <= failures_sum;
      bit_errors <= bit_errors_sum;
      acc        <= acc_carry_q ? '1 : acc_sum;
    end
  end

  // SNAPSHOT
  // The APB side reads the snapshot words as held data. A core reset therefore clears them only once the reset
  // handshake shows the APB ends held, where every read of them is refused, and not at the reset's first edge.
  logic snap_wipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_wipe <= 1'b1;
    end else if (apb_held) begin
      snap_wipe <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_wipe && apb_held) begin
      snap_frames     <= '0;
      snap_failures   <= '0;
      snap_bit_errors <= '0;
      snap_acc        <= '0;
      snap_load_words <= '0;
    end else if (snapshot) begin
      snap_frames     <= frames;
      snap_failures   <= failures;
      snap_bit_errors <= bit_errors;
      snap_acc        <= acc;
      snap_load_words <= load_words;
    end
  end

  // CAPTURE STREAM
  // The output register advances on cap_tready directly, because a registered ready would repeat a beat.
  assign capture_load = capture_active & (~capture_valid_q | cap_tready);

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_active  <= 1'b0;
      beat            <= '0;
      capture_valid_q <= 1'b0;
      cap_tlast       <= 1'b0;
    end else begin
      if (done) begin
        capture_active <= failed;
      end else if (capture_load && beat == 3'd7) begin
        capture_active <= 1'b0;
      end
      if (capture_load) begin
        beat      <= beat + 3'd1;
        cap_tlast <= beat == 3'd7;
      end
      if (!capture_valid_q || cap_tready) begin
        capture_valid_q <= capture_active;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_load) begin
      cap_tdata <= beat_data;
    end
  end

  assign cap_tvalid = capture_valid_q & ~rst;

  // RESULT STREAM
  assign record_load = record_pending & (~record_valid_q | res_tready);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_pending <= 1'b0;
      record_valid_q <= 1'b0;
    end else begin
      if (done) begin
        record_pending <= failed | record_all;
      end else if (record_load) begin
        record_pending <= 1'b0;
      end
      if (!record_valid_q || res_tready) begin
        record_valid_q <= record_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      res_tdata <= {frame_stamp, done_iterations, errors_q, frame_weight};
    end
  end

  assign res_tvalid = record_valid_q & ~rst;

  // FRAME HAND-OFF
  assign ready = (commit_state == COMMIT_IDLE) & ~done & ~capture_active & ~record_pending;

endmodule
