+incdir+tb
tb/models/icg_cell.sv
tb/models/fakeram7_64x28.sv
tb/models/fakeregfile_128x64.sv
tb/binner_tb.sv
