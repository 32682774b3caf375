model/te_model_pkg.sv
tb/models/fakeregfile_128x64.sv
tb/te_tb_pkg.sv
tests/lite/joigny_te_lite_tb.sv
