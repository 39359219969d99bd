# The cell behind tok_data[0] moved onto the net of tok_valid, as a port buffer removed by a repair
# would leave them.
set block [ord::get_db_block]
set valid_net [[$block findBTerm tok_valid] getNet]
set data_net [[$block findBTerm {tok_data[0]}] getNet]
foreach iterm [$data_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $valid_net
  }
}
