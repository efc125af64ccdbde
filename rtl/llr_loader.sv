// Packs channel LLRs into 32-lane words and writes them into the posterior half that the loader owns.
module llr_loader #(
  parameter int NUM_GENERATORS = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         run_start,
  input  logic                         flush,

  // BIAS INJECTOR
  input  logic [NUM_GENERATORS-1:0]    llr_valid,
  input  logic                         llr_last,
  input  logic [6*NUM_GENERATORS-1:0]  llr,
  input  logic                         weight_valid,
  input  logic [31:0]                  weight,
  output logic                         stall,            // hold the generators and the bias pipeline

  // SEQUENCER
  output logic                         frame_ready,
  output logic                         frame_half,
  output logic [31:0]                  frame_weight,
  input  logic                         frame_take,
  input  logic                         half_release,

  // POSTERIOR LOAD PORT
  output logic                         load_valid,
  output logic                         load_half,
  output logic [5:0]                   load_column,
  output logic [191:0]                 load_llr,          // lane l at [6l+5:6l]
  input  logic                         load_ready
);

  localparam int G          = NUM_GENERATORS;
  localparam int FIFO_DEPTH = (G == 3) ? 7 : (G == 4) ? 14 : (G == 5) ? 25 : 40;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  logic clear;

  assign clear = run_start | flush;

  // INPUT STAGE
  logic [G-1:0] in_valid;
  logic         in_last;
  logic [5:0]   in_llr [G];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      in_valid <= '0;
    end
    else if (!stall) begin
      in_valid <= llr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      in_last <= llr_last;
      for (int g = 0; g < G; g++) begin
        in_llr[g] <= llr[6*g +: 6];
      end
    end
  end

  // PACKING
  // A step fills lanes pointer to pointer + G - 1 and completes the word when it reaches lane 31. Its lanes
  // past 31 start the next word in the packing register.
  logic       consume;
  logic [4:0] pointer;
  logic [4:0] pointer_next;
  logic       push;

  assign consume      = in_valid[0] & !stall;
  assign push         = consume & (pointer >= 5'(32 - G));
  assign pointer_next = !consume ? pointer : in_last ? 5'd0 : pointer + 5'(G);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pointer <= 5'd0;
    end
    else begin
      pointer <= pointer_next;
    end
  end

  // FIFO CONTROL
  logic [FIFO_DEPTH-1:0] write_select;                  // one-hot entry pointers
  logic [FIFO_DEPTH-1:0] read_select;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  pop;

  assign pop        = load_valid & load_ready;
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  // A flush leaves the FIFO as it is: its words of the frame already taken still drain into that frame's half, and
  // words behind them go into the other half, which nothing reads before the next run start clears the FIFO.
  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      write_select <= FIFO_DEPTH'(1);
      read_select <= FIFO_DEPTH'(1);
      count <= '0;
    end
    else begin
      if (push) begin
        write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      end
      count <= count_next;
    end
  end

  // STALL
  // The stall is registered, so it is decided a cycle ahead from the step that will reach the packer. A word
  // that would meet a full FIFO holds every stage. A read in that cycle cannot be known in advance, so the
  // generators then lose one cycle.
  logic in_valid_next;
  logic push_next;

  assign in_valid_next = stall ? in_valid[0] : llr_valid[0];
  assign push_next     = in_valid_next & (pointer_next >= 5'(32 - G));

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stall <= 1'b0;
    end
    else begin
      stall <= push_next & (count_next == COUNT_BITS'(FIFO_DEPTH));
    end
  end

  // LANES
  logic [31:0] upper;                                    // lanes at or above the pointer

  always_comb begin
    for (int l = 0; l < 32; l++) begin
      upper[l] = 5'(l) >= pointer;
    end
  end

  for (genvar l = 0; l < 32; l++) begin : g_lane
    logic       hit;
    logic [5:0] incoming;
    logic [5:0] partial;                                 // packing register
    logic [5:0] word;
    logic [5:0] entry [FIFO_DEPTH];
    logic [5:0] head;

    always_comb begin
      hit = 1'b0;
      incoming = 6'd0;
      for (int g = 0; g < G; g++) begin
        if (in_valid[g] && pointer == 5'(l - g)) begin
          hit = 1'b1;
          incoming = in_llr[g];
        end
      end
    end

    assign word = upper[l] ? incoming : partial;

    always_ff @(posedge clk) begin
      if (hit && !stall) begin
        partial <= incoming;
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        if (push && write_select[e]) begin
          entry[e] <= word;
        end
      end
    end

    always_comb begin
      head = 6'd0;
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        head = head | (entry[e] & {6{read_select[e]}});
      end
    end

    assign load_llr[6*l +: 6] = head;
  end

  // POSTERIOR HALVES
  // A half opens at run start or when the decoder releases it, and closes when the last column of a frame is
  // written into it. The words of a frame already taken still drain into its half, ahead of the decoder's reads.
  logic [1:0] half_open;
  logic       decode_half;
  logic [5:0] head_column;
  logic       head_half;

  assign load_valid  = (count != '0) & half_open[head_half];
  assign load_half   = head_half;
  assign load_column = head_column;

  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      head_column <= 6'd0;
      head_half <= 1'b0;
    end
    else if (pop) begin
      head_column <= head_column + 6'd1;
      if (head_column == 6'd63) begin
        head_half <= !head_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_open <= 2'b00;
    end
    else if (run_start) begin
      half_open <= 2'b11;
    end
    else begin
      if (pop && head_column == 6'd63) begin
        half_open[head_half] <= 1'b0;
      end
      if (half_release) begin
        half_open[decode_half] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_take) begin
      decode_half <= frame_half;
    end
  end

  // READY FRAMES
  // Frames alternate between the halves, so a frame's slot is its half. The weight and the last word of a frame
  // arrive in either order.
  logic [1:0]  words_done;
  logic [1:0]  weight_done;
  logic [31:0] weight_slot [2];
  logic        push_half;
  logic        weight_half;
  logic        take_half;

  assign frame_ready  = words_done[take_half] & weight_done[take_half];
  assign frame_half   = take_half;
  assign frame_weight = weight_slot[take_half];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      words_done <= 2'b00;
      weight_done <= 2'b00;
      push_half <= 1'b0;
      weight_half <= 1'b0;
      take_half <= 1'b0;
    end
    else begin
      if (frame_take) begin
        words_done[take_half] <= 1'b0;
        weight_done[take_half] <= 1'b0;
        take_half <= !take_half;
      end
      if (push && in_last) begin
        words_done[push_half] <= 1'b1;
        push_half <= !push_half;
      end
      if (weight_valid) begin
        weight_done[weight_half] <= 1'b1;
        weight_half <= !weight_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (weight_valid) begin
      weight_slot[weight_half] <= weight;
    end
  end

endmodule
