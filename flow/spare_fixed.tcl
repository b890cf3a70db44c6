# spare cells fixed where detailed placement put them
# Later legalization, the clock tree and repair then work around the groups
# rather than through them.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
utl::info FLW 975 "$fixed spare cells fixed"
