// Activity dump of the sga netlist from the start of a power window
`timescale 1ns / 1ps

module power_dump;

  string file;
  real start_ns;

  // The dump holds the whole bench whatever the scope, and $dumpoff is
  // ignored, so the window's end is cut off the file afterwards.
  initial begin
    if ($value$plusargs("power_vcd=%s", file) && $value$plusargs("power_start_ns=%f", start_ns)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, sga_tb.dut);
    end
  end

endmodule

bind sga_tb power_dump u_power_dump ();
