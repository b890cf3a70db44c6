# Fan-in of every clock gate's enable in a final netlist.
# For each integrated clock gate, one line: the instance, the cell that drives
# its ENA pin, the number of cells in ENA's fan-in cone up to its timing
# startpoints, and the startpoints' kinds (flop, sram, port). The slacks come
# from sign-off's own timing tables, which scripts/gate_enables.py joins.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach lib [glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/fakeram7_64x28.lib
read_liberty $platform/fakeregfile_128x64.lib

read_verilog $::env(GATES_NETLIST)
link_design binner
source scripts/sdc_vars.tcl
read_sdc $::env(GATES_SDC)

set out [open $::env(GATES_OUT) w]
puts $out "instance\tdriver\tcone_cells\tsources"
set gates [get_cells -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  error "no clock gate in $::env(GATES_NETLIST)"
}
foreach gate $gates {
  set name [get_full_name $gate]
  set ena [get_pins $name/ENA]
  set net [get_nets -of_objects $ena]
  set driver "-"
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set driver [get_property [get_cells -of_objects $pin] ref_name]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set driver "port"
  }
  set cone [get_fanin -to $ena -only_cells -flat]
  set kinds {}
  foreach start [get_fanin -to $ena -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      lappend kinds port
      continue
    }
    set ref [get_property [get_cells -of_objects $start] ref_name]
    if {[string match fake* $ref]} {
      lappend kinds sram
    } else {
      lappend kinds flop
    }
  }
  puts $out "$name\t$driver\t[llength $cone]\t[join [lsort -unique $kinds] ,]"
}
close $out
puts "gate enables: [llength $gates] gates written to $::env(GATES_OUT)"
