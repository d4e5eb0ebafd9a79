# Reset synchronizers stay plain flops, so that no chain runs through their first stage.
# scan_mode bypasses them in test, so nothing is lost.
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}

set block [ord::get_db_block]
set first_stages {}
foreach port {rst_n axi_aresetn} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $registers [[$iterm getInst] getName]]} {
      lappend first_stages [$iterm getInst]
    }
  }
}
if {[llength $first_stages] != 2} {
  error "expected one synchronizer on each reset port, found [llength $first_stages] first stages"
}

set synchronizers $first_stages
foreach inst $first_stages {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $registers [[$iterm getInst] getName]]} {
        lappend synchronizers [$iterm getInst]
      }
    }
  }
}

puts "Reset synchronizer flops kept out of scan:"
foreach inst $synchronizers {
  puts "  [$inst getName]"
  $inst setDoNotTouch 1
}
scan_replace
foreach inst $synchronizers {
  $inst setDoNotTouch 0
}
