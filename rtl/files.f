rtl/te_pkg.sv
rtl/te_sync.sv
rtl/te_clock_gate.sv
rtl/te_clkgen.sv
rtl/te_rstgen.sv
rtl/te_ahb.sv
rtl/te_regs.sv
rtl/te_shadow.sv
rtl/te_retire.sv
rtl/te_lane_pc.sv
rtl/te_comparator.sv
rtl/te_filter.sv
rtl/te_context.sv
rtl/te_sync_sched.sv
rtl/te_packetizer.sv
rtl/te_byte_queue.sv
rtl/te_packer.sv
rtl/te_fifo_ram.sv
rtl/te_fifo.sv
rtl/te_atb.sv
rtl/joigny_te.sv
