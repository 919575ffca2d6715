module mbist_stuck_display_0;

  // read data bit 5 of display 0, bank 0 stuck at 1
  initial force mbist_netlist_tb.dut.\u_buffer_0.u_bank_0.u_macro .A_DOUT[5] = 1'b1;

endmodule
