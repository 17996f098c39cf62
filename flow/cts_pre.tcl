# SRAM clocks off the tree
# The tree builder gives the SRAMs a tree of their own and balances it against
# the registers with delay buffers, which left the SRAMs clocked about 0.3 ns
# after their read capture registers. Their clock pins are taken off here and
# hung on the register tree once it is built, ahead of their capture registers.
set ::ubd_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { [regexp {^[AB]?_?CLK$} $name] && [$iterm getNet] ne "NULL" } {
      $iterm disconnect
      lappend ::ubd_sram_clock_pins $iterm
    }
  }
}
utl::info FLW 130 "[llength $::ubd_sram_clock_pins] SRAM clock pins held back from the tree"
