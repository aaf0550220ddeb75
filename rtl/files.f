rtl/crw_clock_gate.sv
rtl/crw_sync.sv
rtl/crw_sram_64x256.sv
rtl/crw_sram_64x28.sv
rtl/crw_sram_256x64.sv
rtl/crw_reset.sv
rtl/crw_intake.sv
rtl/crw_store.sv
rtl/crw_evaluator.sv
rtl/crw_stepper.sv
rtl/crw_eval_array.sv
rtl/crw_merge.sv
rtl/crw_queue_writer.sv
rtl/crw_queue_bank.sv
rtl/crw_drain.sv
rtl/crw_regs.sv
rtl/crw_core_regs.sv
rtl/uakari_crw.sv
