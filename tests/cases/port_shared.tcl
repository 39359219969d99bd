# The cell behind tok_last moved onto the net of tok_valid, as a port buffer removed by a repair
# would leave them.
set block [ord::get_db_block]
set valid_net [[$block findBTerm tok_valid] getNet]
set last_net [[$block findBTerm tok_last] getNet]
foreach iterm [$last_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $valid_net
  }
}
