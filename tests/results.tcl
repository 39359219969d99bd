# PASS and FAIL lines shared by the project's own checks. Each check counts its failures and ends
# with summary, which exits non-zero on any failure.
set failures 0
set checks 0

proc result {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc summary {} {
  global failures checks
  puts "$checks checks, $failures failed"
  if {$failures} {
    exit 1
  }
}
