model/te_model_pkg.sv
tb/models/fakeregfile_128x64.sv
tb/te_tb_pkg.sv
tests/atb_loss/joigny_te_atb_loss_tb.sv
