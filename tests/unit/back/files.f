rtl/binner_pkg.sv
rtl/clock_gate.sv
tb/models/icg_cell.sv
tb/models/fakeregfile_128x64.sv
rtl/sram_1r1w_128x64.sv
rtl/bin_hit_fifo.sv
rtl/tail_bank.sv
rtl/update_slots.sv
rtl/list_queue.sv
rtl/chunk_queue.sv
rtl/bin_command.sv
rtl/bin_scheduler.sv
rtl/bin_update.sv
tests/unit/back/bin_update_tb.sv
