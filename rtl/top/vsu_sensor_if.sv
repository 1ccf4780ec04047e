// ----------------------------------------------------------------------------
// vsu_sensor_if.sv: sensor registers, throttle and crossing main side
// ----------------------------------------------------------------------------
module vsu_sensor_if (
  input  logic       clk,
  input  logic       core_reset,

  output logic       sensor_en,
  output logic [3:0] sensor_trim,
  input  logic       sensor_droop,
  input  logic [9:0] sensor_temp_code,
  output logic       throttle,

  output logic [9:0] temp_hold,
  output logic       temp_request,
  input  logic       temp_ack,
  input  logic [4:0] ctrl_hold,
  input  logic       ctrl_request,
  output logic       ctrl_ack,
  output logic       ctrl_stale,
  input  logic       apb_in_reset,

  output logic       droop_sticky,
  input  logic       clear_request,
  output logic       clear_ack
);

  // ==========================================================================
  // Droop flag
  // ==========================================================================
  // The only register on the droop path. It has no reset and samples in
  // every cycle, so throttle follows the flag during a reset too.
  always_ff @(posedge clk) begin
    throttle <= sensor_droop;
  end

  // ==========================================================================
  // Temperature code to the APB domain
  // ==========================================================================
  logic [9:0] temp_code;
  logic       temp_ack_sync;
  logic       apb_reset_sync;
  logic       temp_busy;
  logic       temp_send;
  logic       temp_resend;

  // Code register
  always_ff @(posedge clk) begin
    temp_code <= sensor_temp_code;
  end

  vsu_sync u_temp_ack_sync (
    .clk      (clk),
    .async_in (temp_ack),
    .sync_out (temp_ack_sync)
  );

  vsu_sync u_apb_reset_sync (
    .clk      (clk),
    .async_in (apb_in_reset),
    .sync_out (apb_reset_sync)
  );

  // The held word changes only while no request is outstanding. A code is
  // sent again after either reset so that TEMP is refreshed.
  assign temp_busy = (temp_request != temp_ack_sync);
  assign temp_send = !core_reset && !temp_busy && (temp_resend || (temp_code != temp_hold));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      temp_request <= 1'b0;
      temp_resend  <= 1'b1;
    end else begin
      if (temp_send) begin
        temp_request <= !temp_request;
      end
      temp_resend <= apb_reset_sync || (temp_resend && !temp_send);
    end
  end

  always_ff @(posedge clk) begin
    if (temp_send) begin
      temp_hold <= temp_code;
    end
  end

  // ==========================================================================
  // Sticky droop bit
  // ==========================================================================
  logic clear_request_sync;
  logic clear_take;
  logic droop_copy;

  // The set term comes from a copy of the droop flag, so that it does not
  // load the register that drives throttle. Both sample sensor_droop in
  // every cycle without a reset, so they hold the same value.
  always_ff @(posedge clk) begin
    droop_copy <= sensor_droop;
  end

  vsu_sync u_clear_request_sync (
    .clk      (clk),
    .async_in (clear_request),
    .sync_out (clear_request_sync)
  );

  assign clear_take = (clear_request_sync != clear_ack);

  // Neither register has a main reset, so a main reset alone keeps STICKY
  // and a clear in flight. A droop wins over a clear, but the APB reset
  // wins over both, so no droop during it can reach the APB side.
  always_ff @(posedge clk) begin
    clear_ack    <= clear_request_sync;
    droop_sticky <= !apb_reset_sync && (droop_copy || (droop_sticky && !clear_take));
  end

  // ==========================================================================
  // Sensor control from the APB domain
  // ==========================================================================
  logic ctrl_request_sync;

  vsu_sync u_ctrl_request_sync (
    .clk      (clk),
    .async_in (ctrl_request),
    .sync_out (ctrl_request_sync)
  );

  // Reset values match CTRL after an APB reset (EN 1, TRIM 0).
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctrl_ack    <= 1'b0;
      sensor_en   <= 1'b1;
      sensor_trim <= 4'd0;
    end else if (ctrl_request_sync != ctrl_ack) begin
      ctrl_ack    <= ctrl_request_sync;
      sensor_en   <= ctrl_hold[0];
      sensor_trim <= ctrl_hold[4:1];
    end
  end

  // A main reset can be shorter than one APB cycle, so the request for a
  // fresh control word is a level that holds until the next word arrives.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ctrl_stale <= 1'b1;
    end else if (ctrl_request_sync != ctrl_ack) begin
      ctrl_stale <= 1'b0;
    end
  end

endmodule
