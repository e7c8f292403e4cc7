// Activity window of a testbench run

module ajuga_power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  ajuga_trk_tb bench ();

  longint from_ns;
  longint to_ns;
  string activity_file;

  // Dump the block over the window alone, then end the run
  // Depth 2 takes the ports of each cell of the flat netlist, by which the power tool finds pins.
  initial begin
    if (!$value$plusargs("power_from_ns=%d", from_ns) || !$value$plusargs("power_to_ns=%d", to_ns) ||
        !$value$plusargs("power_file=%s", activity_file) || to_ns <= from_ns) begin
      $display("POWER FAIL: power_from_ns, power_to_ns and power_file must give a window");
      $fatal(1, "no window");
    end
    #(from_ns * 1ns);
    $display("POWER WINDOW START %0d ns, cycle %0d, %0d failures so far", from_ns, bench.cycle, bench.errors);
    $dumpfile(activity_file);
    $dumpvars(2, bench.dut);
    #((to_ns - from_ns) * 1ns);
    $dumpflush;
    $display("POWER WINDOW END %0d ns, cycle %0d, %0d dumps checked, %0d failures", to_ns,
             bench.cycle, bench.dumps_total, bench.errors);
    if (bench.errors == 0) $display("POWER RUN PASS");
    else $display("POWER RUN FAIL");
    $finish;
  end

endmodule
