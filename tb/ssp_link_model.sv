module ssp_link_model #(
  parameter int DISPLAY = 0,
  parameter int BUFFER_WORDS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  output logic credit,
  input  int   delay_min,
  input  int   delay_max,
  input  logic hold,
  input  int   extra_requested,
  output int   granted,
  output int   received,
  output int   dropped,
  output int   pending
);

  timeunit 1ns;
  timeprecision 1ps;

  import ssp_bench_pkg::*;

  // The block's counter saturates here and drops further credits.
  localparam int COUNTER_MAX = 255;

  longint cycle = 0;
  int edges = 0;
  int initial_left = 0;
  int extra_done = 0;
  longint return_due[$];
  longint last_due = 0;

  initial begin
    credit = 0;
    granted = 0;
    received = 0;
    dropped = 0;
    pending = 0;
  end

  // words received, each returns its credit after a delay, counted from the first reset on
  bit reset_seen = 0;

  always @(negedge clk) begin
    longint due;
    if (!rst_n) begin
      reset_seen = 1;
      received = 0;
    end else if (valid && reset_seen) begin
      due = cycle + 1 + longint'($urandom_range(delay_max, delay_min));
      received++;
      if (received > granted)
        bench_fail($sformatf("display %0d: word %0d received with %0d credits granted",
                             DISPLAY, received, granted));
      if (due <= last_due) due = last_due + 1;
      last_due = due;
      return_due.push_back(due);
    end
    pending = return_due.size();
  end

  // credit pulses, the first one sampled at the ninth edge after the reset release
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      if (rst_n && credit) begin
        if (granted - received >= COUNTER_MAX) dropped++;
        else granted++;
      end

      #(DRIVE_DELAY);
      credit = 0;
      if (!rst_n) begin
        edges = 0;
        initial_left = BUFFER_WORDS;
        extra_done = extra_requested;
        return_due.delete();
        last_due = 0;
        granted = 0;
        dropped = 0;
        continue;
      end
      edges++;
      if (edges >= 8 && initial_left > 0) begin
        credit = 1;
        initial_left--;
      end else if (extra_done < extra_requested) begin
        credit = 1;
        extra_done++;
      end else if (!hold && return_due.size() != 0 && return_due[0] <= cycle + 1) begin
        credit = 1;
        void'(return_due.pop_front());
      end
    end
  end

endmodule
