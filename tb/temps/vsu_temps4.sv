// ----------------------------------------------------------------------------
// vsu_temps4.sv: four temporaries in every lane
// ----------------------------------------------------------------------------
module vsu_temps4;

  defparam vsu_temps_tb.bench.dut.u_lane0.TEMPS = 4;
  defparam vsu_temps_tb.bench.dut.u_lane1.TEMPS = 4;
  defparam vsu_temps_tb.bench.dut.u_lane2.TEMPS = 4;
  defparam vsu_temps_tb.bench.dut.u_lane3.TEMPS = 4;

endmodule
