# Each check prints one line a verdict and counts its failures.
set failures 0
proc verdict {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}
