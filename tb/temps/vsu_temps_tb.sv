// ----------------------------------------------------------------------------
// vsu_temps_tb.sv: temporaries stall and occupancy around vsu_tb
// ----------------------------------------------------------------------------

// ============================================================================
// Read sequencer probe
// ============================================================================
module vsu_temps_probe #(
  parameter  int TEMPS     = 8,
  localparam int FREE_BITS = $clog2(TEMPS + 1)
) (
  input logic                 clk,
  input logic                 reset,
  input logic                 head_valid,
  input logic                 head_unit,
  input logic                 stall,
  input logic [FREE_BITS-1:0] free_count
);

  import vsu_bench_pkg::*;

  class lane_record extends run_check;
    string  name;
    int     temps;
    bit     stall_required;
    longint stalls;
    int     most_occupied;

    function new(string name, int temps, bit stall_required);
      this.name           = name;
      this.temps          = temps;
      this.stall_required = stall_required;
      stalls              = 0;
      most_occupied       = 0;
    endfunction

    virtual function string finish();
      $display("INFO %s temporaries: %0d, at most %0d occupied, %0d stall cycles", name, temps,
               most_occupied, stalls);
      if (stall_required && stalls == 0) begin
        return $sformatf("%s never stalled on free temporaries", name);
      end
      return "";
    endfunction
  endclass

  lane_record record;

  // Lane instance name out of the probe's path
  initial begin
    string path;
    string lane;
    path = $sformatf("%m");
    lane = path;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane") begin
        lane = path.substr(i, i + 6);
      end
    end
    record = new(lane, TEMPS, $test$plusargs("require_stall"));
    run_checks.push_back(record);
  end

  // Counts start after the first reset, because a two-state simulator starts
  // the registers at zero. A unit-stride head waits on the output register
  // instead, which is not counted here.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen = 1'b1;
    end else if (reset === 1'b0 && reset_seen) begin
      if (head_valid && !head_unit && stall) begin
        record.stalls++;
      end
      if (TEMPS - int'(free_count) > record.most_occupied) begin
        record.most_occupied = TEMPS - int'(free_count);
      end
    end
  end

endmodule

bind vsu_lane_read_seq vsu_temps_probe #(
  .TEMPS (TEMPS)
) u_temps_probe (
  .clk        (clk),
  .reset      (reset),
  .head_valid (head_valid),
  .head_unit  (head_unit),
  .stall      (stall),
  .free_count (free_count)
);

// ============================================================================
// Bench
// ============================================================================
module vsu_temps_tb;

  timeunit 1ns;
  timeprecision 1ps;

  vsu_tb bench ();

endmodule
