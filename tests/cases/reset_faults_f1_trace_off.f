+case=f1_trace_off
