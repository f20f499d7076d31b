# raise the setup budget of retire_valid by 20 ps
/^set_input_delay .* -max \[get_ports \{retire_valid\}\]$/ && !done {
  $2 = sprintf("%.4f", $2 + 20)
  done = 1
}

{
  print
}

END {
  if (!done) {
    print "no setup budget of retire_valid" > "/dev/stderr"
    exit 1
  }
}
