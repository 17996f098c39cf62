# shared tie cells
# The floorplan gives every tied pin a tie cell of its own (7,791 on release
# 1.1, mostly the reset pins of flops without reset). Once the cells are
# placed, the ties within one 80 um bin keep one cell for each eight loads, the
# Liberty fanout limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round(80.0 * $dbu)}]
set removed 0
set kept 0

foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set bins [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    set out ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set out $iterm
      }
    }
    if { $out eq "" || [llength [[$out getNet] getBTerms]] } {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $inst [$out getNet]]
  }

  dict for {key entries} $bins {
    set keeper ""
    set loads 0
    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry x inst net
      set sinks {}
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] ne $inst } {
          lappend sinks $iterm
        }
      }
      if { $keeper eq "" || $loads + [llength $sinks] > 8 } {
        set keeper $net
        set loads [llength $sinks]
        incr kept
        continue
      }
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $keeper
      }
      incr loads [llength $sinks]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
utl::info FLW 140 "tie cells: $kept kept, $removed removed"
