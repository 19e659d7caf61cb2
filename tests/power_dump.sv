`timescale 1ns/1ps

module power_dump;

  bnc_tb bench ();

  // DUMP WINDOW
  // Without +dump_file the bench runs as usual, which gives the window's FIGURE lines.

  real   from_ns;
  real   to_ns;
  string file;

  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
        $fatal(1, "power_dump: +dump_file needs +dump_from_ns and +dump_to_ns");
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER DUMP %s from %0.3f to %0.3f ns", file, from_ns, to_ns);
      $finish;
    end
  end

endmodule
