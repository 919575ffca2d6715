module mbist_stuck_display_1;

  // read data bit 63 of display 1, bank 2 stuck at 0
  initial force mbist_netlist_tb.dut.\u_buffer_1.u_bank_2.u_macro .A_DOUT[63] = 1'b0;

endmodule
