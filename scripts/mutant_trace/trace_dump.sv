module mutant_trace_dump;

  string file;

  // the scope is ignored by Verilator, so trace.vlt decides what is dumped
  initial begin
    if ($value$plusargs("dump=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bmr_tb.dut);
    end
  end

endmodule

bind bmr_tb mutant_trace_dump u_trace_dump();
