// Bench run for power: the cell models count activity from +activity_start_ns, when
// counting rises, and report it at +activity_stop_ns, where the run stops.
module power_window;

  timeunit 1ns;
  timeprecision 1ps;

  gharial_cce_tb bench ();

  power_port_probes ports ();

  logic counting = 1'b0;
  real  start_ns;
  real  stop_ns;

  initial begin
    if ($value$plusargs("activity_start_ns=%f", start_ns) && $value$plusargs("activity_stop_ns=%f", stop_ns)) begin
      #(start_ns);
      counting = 1'b1;
      #(stop_ns - start_ns);
      $finish;
    end
  end

endmodule
