// Command crossing by a request toggle and an acknowledge toggle.
module cdc_command (
  // ISSUING SIDE
  input  logic source_clk,
  input  logic source_clear,     // holds the issuing end in reset
  input  logic issue,            // taken when no command is pending
  output logic pending,

  // EXECUTING SIDE
  input  logic target_clk,
  input  logic target_clear,     // holds the executing end in reset
  output logic command           // one-cycle pulse in the target domain
);

  logic request_q;
  logic request_sync;
  logic acknowledge_q;
  logic acknowledge_sync;

  // REQUEST TOGGLE
  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      request_q <= 1'b0;
    end else if (issue && !pending) begin
      request_q <= ~request_q;
    end
  end

  cdc_sync_clear u_acknowledge_sync (
    .clk      (source_clk),
    .clear    (source_clear),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  // A clear of the issuing end drops the acknowledge copy an edge before the request, so the clear masks pending.
  assign pending = (request_q ^ acknowledge_sync) & ~source_clear;

  // ACKNOWLEDGE TOGGLE
  cdc_sync_clear u_request_sync (
    .clk      (target_clk),
    .clear    (target_clear),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  always_ff @(posedge target_clk) begin
    if (target_clear) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  assign command = (request_sync ^ acknowledge_q) & ~target_clear;

endmodule
