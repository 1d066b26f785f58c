# ---------------------------------------------------------------------------
# hold.tcl : hold repair kept out of the list bank walk loop
# ---------------------------------------------------------------------------

# The list banks' address and enable nets close the one-cycle walk loop. They
# are held while hold is repaired, so that the delay for the banks' 50 ps hold
# lands on the register branches ahead of the address select.
proc repair_hold {margin} {
  set loop_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *list_bank* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {([string match addr_in* $pin] || $pin eq "ce_in") && [$iterm getNet] ne "NULL"} {
        lappend loop_nets [get_nets [[$iterm getNet] getName]]
      }
    }
  }
  set loop_nets [lsort -unique $loop_nets]
  puts "Walk loop nets held during hold repair: [llength $loop_nets]"
  set_dont_touch $loop_nets

  # The kit's hold buffers (HB*xp67) fall under the *xp* rule. They are freed
  # here, because each gives several plain buffers' delay, and the macros'
  # inputs need about five of those.
  set hold_cells [get_lib_cells */HB*_ASAP7_75t_L]
  unset_dont_use $hold_cells

  # Scan enable is freed for the repair, so that the shift paths get their
  # hold delay too. Its own paths to the scan pins are taken out of setup
  # meanwhile, because at the functional period they would set the worst setup
  # slack, against which the repair judges every buffer it adds.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $hold_cells
  unset_dont_touch $loop_nets
}
