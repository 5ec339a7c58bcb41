`verilator_config

// Only the engine is dumped. The package of the reference model would
// otherwise make a second top scope in the SAIF, which OpenSTA rejects.
tracing_off -scope "power_bench" -levels 1
tracing_off -scope "power_bench.tb" -levels 1
tracing_off -scope "power_bench.tb.u_axi*"
tracing_off -scope "power_bench.tb.u_flash*"
tracing_off -file "model/l2p_model.sv"
