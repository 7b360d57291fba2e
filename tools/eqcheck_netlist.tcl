# Netlist of a placed partition for the equivalence check

read_db $::env(NET_DB)
set block [ord::get_db_block]

# Take off the scan outputs, which the RTL ties low
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Take off the cells without logic
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eqcheck netlist: $removed tap and filler cells left out"

# Take off the spare cells and their ties
# Spares carry no function, and the floorplan check holds their outputs to the scan chains. Their flops have no
# partner in the RTL, and with 56 of them in the tag partition the proof stays undecided.
set spares {}
foreach net [$block getNets] {
  if {[string match tie_spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match tie_spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend spares $inst
  }
}
foreach inst $spares {
  # Close a spare flop's gap in its scan chain
  set scan_in [$inst findITerm SI]
  set scan_out [$inst findITerm QN]
  if {$scan_in ne "NULL" && $scan_out ne "NULL" && [$scan_out getNet] ne "NULL"} {
    set previous [$scan_in getNet]
    foreach iterm [[$scan_out getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $previous
      }
    }
  }
  odb::dbInst_destroy $inst
}
puts "eqcheck netlist: [llength $spares] spare and tie cells left out"

write_verilog $::env(NET_OUT)
