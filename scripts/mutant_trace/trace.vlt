`verilator_config

// the design only, not the bench
tracing_off -scope "bmr_tb"
tracing_off -scope "bmr_tb.u_trace_dump"
tracing_on -scope "bmr_tb.dut"
tracing_on -scope "bmr_tb.dut.*"
