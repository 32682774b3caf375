model/te_model_pkg.sv
tb/models/fakeregfile_128x64.sv
tb/te_tb_pkg.sv
tests/trace_off/joigny_te_trace_off_tb.sv
