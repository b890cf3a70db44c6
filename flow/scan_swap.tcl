# DFFHQN to SDFH
# The masters differ in their pin count, so swapMaster refuses them. Every flop
# is made again under its own name, with D, CLK and QN on the same nets and SE
# on scan_en. SI stays open until the chains are stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  utl::error FLW 910 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx[0-9]+_} [$old_master getName]]} {
    continue
  }
  set new_master [$db findMaster [regsub {^DFFHQN} [$old_master getName] SDFH]]
  if {$new_master == "NULL"} {
    utl::error FLW 913 "no scan flop for [$old_master getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    if {$net != "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain [list]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name] && ![string match SDFH* $master_name]} {
    lappend plain [$inst getName]
  }
}
utl::info FLW 911 "$swapped flops swapped to scan flops"
if {[llength $plain] > 0} {
  utl::error FLW 912 "flops without a scan twin: [lrange $plain 0 9]"
}
