// ----------------------------------------------------------------------------
// vsu_apb_regs.sv: APB registers TEMP, DROOP and CTRL
// ----------------------------------------------------------------------------
module vsu_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Address bits 1:0 and unused write data bits are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic [9:0]  temp_hold,
  input  logic        temp_request,
  output logic        temp_ack,
  input  logic        droop_flag,
  output logic [4:0]  ctrl_hold,
  output logic        ctrl_request,
  input  logic        ctrl_ack,
  input  logic        ctrl_stale,
  output logic        apb_in_reset,

  input  logic        droop_sticky,
  output logic        clear_request,
  input  logic        clear_ack
);

  localparam logic [9:0] TEMP_WORD  = 10'd0;
  localparam logic [9:0] DROOP_WORD = 10'd1;
  localparam logic [9:0] CTRL_WORD  = 10'd2;
  localparam logic [4:0] CTRL_RESET = 5'b0000_1;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic temp_request_sync;
  logic droop_sync;
  logic ctrl_ack_sync;
  logic ctrl_stale_sync;
  logic sticky_sync;
  logic clear_ack_sync;

  vsu_sync u_temp_request_sync (
    .clk      (apb_clk),
    .async_in (temp_request),
    .sync_out (temp_request_sync)
  );

  vsu_sync u_droop_sync (
    .clk      (apb_clk),
    .async_in (droop_flag),
    .sync_out (droop_sync)
  );

  vsu_sync u_ctrl_ack_sync (
    .clk      (apb_clk),
    .async_in (ctrl_ack),
    .sync_out (ctrl_ack_sync)
  );

  vsu_sync u_ctrl_stale_sync (
    .clk      (apb_clk),
    .async_in (ctrl_stale),
    .sync_out (ctrl_stale_sync)
  );

  vsu_sync u_sticky_sync (
    .clk      (apb_clk),
    .async_in (droop_sticky),
    .sync_out (sticky_sync)
  );

  vsu_sync u_clear_ack_sync (
    .clk      (apb_clk),
    .async_in (clear_ack),
    .sync_out (clear_ack_sync)
  );

  // Reset state for the main side. It is also the reset of CTRL and of its
  // crossing, which therefore take their reset values one edge after each
  // edge that samples apb_rst_n low.
  always_ff @(posedge apb_clk) begin
    apb_in_reset <= !apb_rst_n;
  end

  // ==========================================================================
  // Bus decode
  // ==========================================================================
  // apb_pready at an edge is set at the edge before, so it cannot see a
  // reset that is first sampled at that edge (no path from apb_rst_n to
  // apb_pready fits the port budgets). A transfer may thus complete at the
  // first low edge F, and CTRL, which such a write changes, is reset from
  // edge F+1 on. apb_pready is 0 at edges F+1 to L+1 for a reset whose last
  // low edge is L. The response is set from the access phase itself, so a
  // transfer whose setup phase fell into the reset is answered after it.
  logic [9:0] word;
  logic       completes;
  logic       respond;
  logic       mapped;
  logic       ctrl_write;
  logic       droop_clear;

  assign word        = apb_paddr[11:2];
  assign completes   = apb_psel && apb_penable && apb_pready;
  assign respond     = apb_psel && !completes;
  assign mapped      = (word == TEMP_WORD) || (word == DROOP_WORD) || (word == CTRL_WORD);
  assign ctrl_write  = completes && apb_pwrite && (word == CTRL_WORD);
  assign droop_clear = completes && apb_pwrite && (word == DROOP_WORD) && apb_pwdata[1];

  // ==========================================================================
  // TEMP
  // ==========================================================================
  logic [9:0] temp_code;
  logic       temp_valid;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      temp_ack   <= 1'b0;
      temp_code  <= 10'd0;
      temp_valid <= 1'b0;
    end else if (temp_request_sync != temp_ack) begin
      temp_ack   <= temp_request_sync;
      temp_code  <= temp_hold;
      temp_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // CTRL
  // ==========================================================================
  logic       ctrl_en;
  logic [3:0] ctrl_trim;
  logic [4:0] ctrl_next;
  logic       ctrl_busy;
  logic       ctrl_send;
  logic       ctrl_resend;

  always_ff @(posedge apb_clk) begin
    if (apb_in_reset) begin
      ctrl_en   <= CTRL_RESET[0];
      ctrl_trim <= CTRL_RESET[4:1];
    end else if (ctrl_write) begin
      ctrl_en   <= apb_pwdata[0];
      ctrl_trim <= apb_pwdata[7:4];
    end
  end

  // A write is sent at its own edge when no request is outstanding, which
  // saves one APB cycle. The word is sent again while the main side asks
  // for it after a main reset.
  // Crossing to the main domain
  assign ctrl_next = ctrl_write ? {apb_pwdata[7:4], apb_pwdata[0]} : {ctrl_trim, ctrl_en};
  assign ctrl_busy = (ctrl_request != ctrl_ack_sync);
  assign ctrl_send = !ctrl_busy && (ctrl_resend || (ctrl_next != ctrl_hold));

  always_ff @(posedge apb_clk) begin
    if (apb_in_reset) begin
      ctrl_hold    <= CTRL_RESET;
      ctrl_request <= 1'b0;
      ctrl_resend  <= 1'b1;
    end else begin
      if (ctrl_send) begin
        ctrl_hold    <= ctrl_next;
        ctrl_request <= !ctrl_request;
      end
      ctrl_resend <= ctrl_stale_sync || (ctrl_resend && !ctrl_send);
    end
  end

  // ==========================================================================
  // DROOP.STICKY clear
  // ==========================================================================
  logic       clear_busy;
  logic       clear_wanted;
  logic       clear_again;
  logic [1:0] clear_settle;
  logic       sticky_hidden;

  // A clear written while another is in flight is held and sent when the
  // acknowledge returns, since a second toggle in flight could cancel the
  // first. A clear that completes at the first low edge of an APB reset is
  // taken by the reset's own clear of STICKY, which covers the same droop
  // cycles and more.
  assign clear_busy   = (clear_request != clear_ack_sync);
  assign clear_wanted = droop_clear || clear_again;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      clear_request <= 1'b0;
      clear_again   <= 1'b0;
    end else begin
      if (clear_wanted && !clear_busy) begin
        clear_request <= !clear_request;
      end
      clear_again <= clear_wanted && clear_busy;
    end
  end

  // STICKY reads 0 while a clear is in flight or held and for one cycle
  // after its acknowledge, which can resolve a cycle ahead of the sticky
  // bit's own synchronizer. After an APB reset it reads 0 for two cycles,
  // until the synchronized copy shows the reset's clear.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      clear_settle <= 2'd2;
    end else if (clear_busy || clear_again) begin
      clear_settle <= 2'd1;
    end else if (clear_settle != 2'd0) begin
      clear_settle <= clear_settle - 2'd1;
    end
  end

  assign sticky_hidden = clear_busy || clear_again || (clear_settle != 2'd0);

  // ==========================================================================
  // Read data and response
  // ==========================================================================
  logic        read_high;
  logic [9:0]  read_low;
  logic        prdata_high;
  logic [9:0]  prdata_low;

  always_comb begin
    case (word)
      TEMP_WORD: begin
        read_high = temp_valid;
        read_low  = temp_code;
      end
      DROOP_WORD: begin
        read_high = 1'b0;
        read_low  = {8'd0, sticky_sync && !sticky_hidden, droop_sync};
      end
      CTRL_WORD: begin
        read_high = 1'b0;
        read_low  = {2'd0, ctrl_trim, 3'd0, ctrl_en};
      end
      default: begin
        read_high = 1'b0;
        read_low  = 10'd0;
      end
    endcase
  end

  // The response is registered at every edge where a transfer is selected
  // and does not complete: in the setup phase, so that an access ends at
  // its first edge with no wait state, and in an access phase that is
  // still unanswered after an APB reset. Read data are the values just
  // before that edge.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      prdata_high <= 1'b0;
      prdata_low  <= 10'd0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= respond && !mapped;
      prdata_high <= respond && !apb_pwrite && read_high;
      prdata_low  <= (respond && !apb_pwrite) ? read_low : 10'd0;
    end
  end

  assign apb_prdata = {prdata_high, 21'd0, prdata_low};

endmodule
