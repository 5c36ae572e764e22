// a second top that elaborates the bench's design with eight lanes
module lanes8;
  defparam illite_gpm_tb.dut.LANES = 8;
endmodule
