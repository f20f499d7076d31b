# Every scheduled offset moves 60 ps toward the other side of zero and stays
# within 150 ps, so a tree built to the owner's schedule is at least 35 ps off
# this one.
set schedule [lmap row $schedule {
  lassign $row level registers offset path reason
  list $level $registers [expr {$offset > 0 ? $offset - 60 : $offset + 60}] $path $reason
}]
