../../../rtl/binner_pkg.sv
../../../rtl/clock_gate.sv
../../../tb/models/icg_cell.sv
../../../rtl/vtx_in.sv
../../../rtl/tri_setup.sv
../../../rtl/tri_queue.sv
../../../rtl/coverage.sv
front_tb.sv
