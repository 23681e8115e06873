# Tie cells left without a load, once their nets were moved to scan_en or a chain

proc remove_unloaded_ties {nets} {
  set removed 0
  foreach net [lsort -unique $nets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach inst $drivers {
        odb::dbInst_destroy $inst
        incr removed
      }
      odb::dbNet_destroy $net
    }
  }
  return $removed
}
