// Activity dump of the array

module power_activity_dump;

  string path = "activity.saif";

  // Dump the whole run, reset included, as sign-off's activity run does
  initial begin
    void'($value$plusargs("saif=%s", path));
    $dumpfile(path);
    $dumpvars(0, sic_top_tb.dut);
  end

endmodule

bind sic_top_tb power_activity_dump u_power_activity_dump();
