model/te_model_pkg.sv
tb/models/fakeregfile_128x64.sv
tb/te_tb_pkg.sv
tests/reset_faults/joigny_te_reset_faults_tb.sv
