# pin sides of the compact part
# The list and free-chunk pins leave east between the two banks of the eastern
# column, where the output and free-chunk queues sit, so the pin placer holds
# them to that band; flow/compact_pins.tcl then sets every pin's place.
source [file dirname [info script]]/compact_band.tcl

set_io_pin_constraint -region left:* -pin_names {vtx_*}
set_io_pin_constraint -region right:[format "%.3f-%.3f" {*}[east_band]] -pin_names {lst_* fc_*}
set_io_pin_constraint -region bottom:* \
  -pin_names {s_axi_* clk axi_clk rst_n axi_rst_n scan_*}
