# A clock gate held open by case analysis passes no rising edge while its
# falling-only arc keeps this condition, so the condition is dropped from a
# copy of the library in the work folder. The sign-off timer reads the kit
# the same way.
proc read_liberty_files {libraries work} {
  file mkdir $work/liberty
  foreach library $libraries {
    set text ""
    if {[file extension $library] eq ".lib"} {
      set stream [open $library]
      set text [read $stream]
      close $stream
    }
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set library $work/liberty/[file tail $library]
      set stream [open $library.[pid] w]
      puts -nonewline $stream $text
      close $stream
      file rename -force $library.[pid] $library
    }
    puts "liberty $library"
    read_liberty $library
  }
}
