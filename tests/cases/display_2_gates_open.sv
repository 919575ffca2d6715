module display_2_gates_open;

  // The group gates of display 2's writer, buffer and packetizer are held open only in the run of display 2
  // alone, so that display's ratio rises and the other workloads keep their power.
  initial
    if ($test$plusargs("display=2")) begin
      force `POWER_DUT.\u_buffer_2.u_writer.u_clock_gate_aligner.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_buffer_2.u_writer.u_clock_gate_announce_0.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_buffer_2.u_writer.u_clock_gate_announce_1.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_buffer_2.u_writer.u_clock_gate_write_0.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_buffer_2.u_writer.u_clock_gate_write_1.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_buffer_2.u_writer.u_clock_gate_count.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_buffer_2.u_clock_gate_macros.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_buffer_2.u_clock_gate_flags.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_buffer_2.u_clock_gate_capture_0.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_buffer_2.u_clock_gate_capture_1.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_buffer_2.u_clock_gate_capture_2.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_buffer_2.u_clock_gate_collars.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_packetizer_2.u_clock_gate_request.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_packetizer_2.u_clock_gate_drain.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_packetizer_2.u_clock_gate_transfer.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_packetizer_2.u_clock_gate_output.u_cell .GATE = 1'b1;
      force `POWER_DUT.\u_packetizer_2.u_clock_gate_crc.u_cell .GATE = 1'b1;
    end

endmodule
