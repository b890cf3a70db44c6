# pins of the release abstract
# A grade drops into release 1.0's slot, so every signal pin goes back to where
# the release's abstract has it, on its layer and at its size, after the pin
# placer has run, and is fixed there before the cells are placed.
set lef [open $::env(RELEASE_LEF)]
set pin ""
set layer ""
set pins [dict create]
while {[gets $lef line] >= 0} {
  set words [string map {";" ""} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1] }
    USE { if {[lindex $words 1] ne "SIGNAL"} { set pin "" } }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$pin ne ""} {
        dict set pins $pin [list $layer {*}[lrange $words 1 4]]
      }
    }
    END { if {[lindex $words 1] eq $pin} { set pin "" } }
  }
}
close $lef

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $name]} {
    utl::error FLW 970 "$name is not a pin of $::env(RELEASE_LEF)"
  }
  lassign [dict get $pins $name] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  dict unset pins $name
}
if {[dict size $pins]} {
  utl::error FLW 971 "the block has no port for [dict keys $pins]"
}
utl::info FLW 972 "[llength [$block getBTerms]] ports at the pins of $::env(RELEASE_LEF)"
