// Testbench wrapper that dumps the netlist's switching activity as SAIF

module activity_tb;
  uplink_sync_tb bench ();

  string saif_file;

  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) begin
      $fatal(1, "activity_tb: no +saif=FILE given");
    end
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end
endmodule
