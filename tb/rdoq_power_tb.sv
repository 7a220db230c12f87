`timescale 1ns / 1ps

module rdoq_power_tb;

  rdoq_tb bench ();

  // ACTIVITY DUMP
  // The run stops at to_ns, so that the dump ends there.
  string dump_name;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("dump=%s", dump_name)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $display("DUMP FAIL the window needs +from_ns and +to_ns, in that order");
        $finish;
      end
      #(from_ns);
      $dumpfile(dump_name);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("DUMP %s from %0.3f ns to %0.3f ns", dump_name, from_ns, to_ns);
      $finish;
    end
  end

endmodule
