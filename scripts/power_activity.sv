`timescale 1ns / 1ps

// Activity of the testbench's run between two times, as SAIF, for the idle power check
module power_activity;

  esm_tb bench ();

  real start_ns;
  real end_ns;
  string saif_file;

  // Without a window the bench runs alone and prints its figures
  initial begin
    if ($value$plusargs("activity_file=%s", saif_file)) begin
      if (!$value$plusargs("activity_start_ns=%f", start_ns) || !$value$plusargs("activity_end_ns=%f", end_ns)) begin
        $display("ACTIVITY FAIL: +activity_start_ns and +activity_end_ns are needed with +activity_file");
        $finish;
      end
      #(start_ns);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $display("ACTIVITY %.1f ns to %.1f ns written to %s", start_ns, end_ns, saif_file);
      $finish;
    end
  end

endmodule
