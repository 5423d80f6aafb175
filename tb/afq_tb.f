+incdir+tb
rtl/afq_pkg.sv
rtl/afq_link_crc_pkg.sv
rtl/afq_clock_gate.sv
rtl/afq_reset_sync.sv
rtl/afq_sync.sv
rtl/afq_sram_bank.sv
rtl/afq_link_crc_fold.sv
rtl/afq_link_crc_join.sv
rtl/afq_link_queue.sv
rtl/afq_link_rx.sv
rtl/afq_link_tx.sv
rtl/afq_link.sv
rtl/afq_cfg_regs.sv
rtl/afq_core_regs.sv
rtl/afq_distributor.sv
rtl/afq_fence_tracker.sv
rtl/afq_hold_queue.sv
rtl/afq_top.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/afq_tb_pkg.sv
model/afq_ref_model.sv
tb/afq_tb_scoreboard.sv
tb/afq_tb_far_end.sv
tb/afq_tb_fabric.sv
tb/afq_tb_axi.sv
tb/afq_tb.sv
