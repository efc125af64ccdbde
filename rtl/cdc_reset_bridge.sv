// Reset handshake that holds both ends of every crossing in reset until each side has seen the other clear.
module cdc_reset_bridge (
  // CORE SIDE
  input  logic clk,
  input  logic core_rst,          // core reset in clk
  input  logic apb_rst_in_core,   // APB reset in clk
  output logic core_hold,         // core ends of the crossings in reset
  output logic apb_held,          // the APB side has acknowledged its ends held, in clk

  // APB SIDE
  input  logic pclk,
  input  logic apb_rst,           // APB reset in pclk
  input  logic core_rst_in_apb,   // core reset in pclk
  output logic apb_hold           // APB ends of the crossings in reset
);

  logic core_down;
  logic apb_down;
  logic request_q;
  logic request_sync;
  logic acknowledge_q;
  logic acknowledge_sync;

  assign core_down = core_rst | apb_rst_in_core;
  assign apb_down  = apb_rst | core_rst_in_apb;

  // The two synchronizers are never cleared. Each must keep tracking the far flag through a reset of its own
  // side, so that a stale acknowledge is never mistaken for a fresh one.
  cdc_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  cdc_sync u_request_sync (
    .clk      (pclk),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  // REQUEST
  // After any reset the core waits to see the acknowledge low, which the APB side drives only once its own ends
  // are cleared, and then raises the request again.
  always_ff @(posedge clk) begin
    if (core_down) begin
      request_q <= 1'b0;
    end else if (!acknowledge_sync) begin
      request_q <= 1'b1;
    end
  end

  assign core_hold = core_down | ~request_q | ~acknowledge_sync;

  // The acknowledge falls only at a pclk edge after the APB ends were held, and they stay held until the core has
  // seen it low and raised the request again.
  assign apb_held = ~acknowledge_sync;

  // ACKNOWLEDGE
  // The APB ends follow the synchronized request directly, so an access in the first cycle after an APB reset
  // is not refused. The acknowledge tells the core a cycle later that they are clear and out of reset.
  // This relies on the core dropping the request for an APB reset before the APB side leaves that reset, which
  // holds while clk runs several times as fast as pclk (ten times here). With a slower clk a stale request
  // could release the APB ends early.
  always_ff @(posedge pclk) begin
    if (apb_down) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  assign apb_hold = apb_down | ~request_sync;

endmodule
