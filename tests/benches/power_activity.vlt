`verilator_config
tracing_off -file "*/candytuft_mf_tb.sv"
tracing_off -file "*/power_activity_tb.sv"
