# the first flop fed straight from another scan flop takes that flop's scan input instead
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [[$scan_input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [$driver findITerm SI] ne "NULL"} {
    set before [[$driver findITerm SI] getNet]
    $scan_input disconnect
    $scan_input connect $before
    puts "case: [$inst getName] skips [$driver getName]"
    break
  }
}
