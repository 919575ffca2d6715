module macro_read_write;

  // display 1, bank 2 reads on every cycle, its writes among them
  initial force mutarex_ssp_tb.dut.\u_buffer_1.u_bank_2.u_macro .A_REN = 1'b1;

endmodule
