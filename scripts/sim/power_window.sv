// Bench wrapper that records the design's activity from the start of a run to a given time
`timescale 1ns/1ps
module power_window;

  phobos_ll_tb bench ();

  real end_ns = -1.0;
  string activity_file = "activity.saif";

  initial begin
    void'($value$plusargs("activity_end_ns=%f", end_ns));
    void'($value$plusargs("activity_file=%s", activity_file));
    // without an end time the bench runs alone and records nothing
    if (end_ns <= 0.0)
      wait (0);
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
    #(end_ns);
    $display("POWER ACTIVITY END %0t", $realtime);
    $dumpflush;
    $finish;
  end

endmodule
