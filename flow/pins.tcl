# pin sides
# The list ports leave east between the two rows of tail banks, where the
# output queue sits, so they are held to that band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

set band_bottom [$die yMin]
set band_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set margin [expr {round(1.0 * $dbu)}]
set band [format "%.3f-%.3f" [expr {double($band_bottom + $margin) / $dbu}] \
  [expr {double($band_top - $margin) / $dbu}]]

set_io_pin_constraint -region left:* -pin_names {vtx_*}
set_io_pin_constraint -region right:$band -pin_names {lst_* fc_*}
set_io_pin_constraint -region bottom:* \
  -pin_names {s_axi_* clk axi_clk rst_n axi_rst_n scan_*}
