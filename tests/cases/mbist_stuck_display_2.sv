module mbist_stuck_display_2;

  // read data bit 37 of display 2, bank 1 stuck at 0
  initial force mbist_netlist_tb.dut.\u_buffer_2.u_bank_1.u_macro .A_DOUT[37] = 1'b0;

endmodule
