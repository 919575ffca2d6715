module mbist_stuck_display_3;

  // read data bit 0 of display 3, bank 1 stuck at 1
  initial force mbist_netlist_tb.dut.\u_buffer_3.u_bank_1.u_macro .A_DOUT[0] = 1'b1;

endmodule
