# clock wires estimated as M5 rather than by the platform value
set_wire_rc -clock -layer M5

# sram clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that talk to them. Their clock pins are taken off
# here and hung on the register tree after it is built.
proc clock_port {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] == 1} {
        return [[lindex $ports 0] getName]
      }
      return ""
    }
    switch -regexp [[[$driver getInst] getMaster] getName] {
      {^(BUF|HB|INV|CKINV)} { set input A }
      {^ICG} { set input CLK }
      default { return "" }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
    if {$net == "NULL"} {
      return ""
    }
  }
}

# A wrapper's clock gate that drives nothing but SRAM clock pins leaves the tree
# instead, with its SRAM still on its output, and is hung on the register tree
# in place of a leaf buffer afterwards.
proc sram_gate {net} {
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {$iterm != $driver && ![[[$iterm getInst] getMaster] isBlock]} {
      return "NULL"
    }
  }
  return [$driver getInst]
}

set ::sram_clock_pins [list]
set ::sram_clock_gates [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net == "NULL"} {
      continue
    }
    if {[clock_port $net] ni {clk axi_clk}} {
      continue
    }
    set gate [sram_gate $net]
    if {$gate == "NULL"} {
      lappend ::sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
      continue
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] != "NULL"} {
      lappend ::sram_clock_gates [list $gate [[$gate_clock getNet] getName] $iterm]
      $gate_clock disconnect
    }
  }
}
utl::info FLW 950 "[llength $::sram_clock_pins] SRAM clock pins and [llength $::sram_clock_gates] SRAM clock gates taken off the tree"
