module macro_capture_open;

  // display 0, bank 0's capture register loads on every edge
  initial force mutarex_ssp_tb.dut.\u_buffer_0.u_clock_gate_capture_0.u_cell .GATE = 1'b1;

endmodule
