`verilator_config
// Activity trace settings

// Keep the bench out of the trace. With the bench traced, the build stops with an internal
// error inside its forked tasks.
tracing_off -file "*sharpen_tb.sv"

// Trace the nets between cells, not the insides of the cell and memory models
tracing_off -file "*sg13g2_cell_models.v"
tracing_off -file "*clock_gate_cell.sv"
tracing_off -file "*RM_IHPSG13_1P_*"
