// Workload bench around bfc_tb that writes the switching activity of one window as SAIF
`timescale 1ns/1ps

module power_window;

  // The netlist's cell models are all top-level modules, so the bench is
  // placed here and this module is the only top that Verilator elaborates.
  bfc_tb bench ();

  real start_ns = 0.0;
  real end_ns = 0.0;
  string saif_file = "window.saif";

  // Without a window the bench runs to its own end and nothing is written.
  // With one, the run ends with the window, since nothing later is needed.
  initial begin
    if (!$value$plusargs("window_start_ns=%f", start_ns) || !$value$plusargs("window_end_ns=%f", end_ns)) begin
      start_ns = -1.0;
    end
    void'($value$plusargs("saif=%s", saif_file));
    wait (start_ns >= 0.0);
    #(start_ns);
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
    #(end_ns - start_ns);
    $dumpflush;
    $display("power_window: %0.1f to %0.1f ns written to %s", start_ns, end_ns, saif_file);
    $finish;
  end

endmodule
