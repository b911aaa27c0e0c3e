# Liberty for the flow's own timing sessions, as sign-off reads it
# The kit's clock gate (ICGx*) gives its clock arc the condition when "(ENA) + (!ENA * SE)". With scan_mode
# holding every gate's test enable at 1, as the shift-mode SDC does, OpenSTA then passes no rising edge
# through the gates, the registers behind them have no clock, and the SDC's at_mean_arrival scan_clk
# averages over clk_reg's 149 registers alone. Sign-off reads a copy of the Liberty without that
# condition and averages over all 17,749 registers, 55 ps earlier at FF on the thirteenth run's final
# database timed without wire parasitics. The flow's shift-mode port budgets were thus late, and its
# hold repair passed reg_addr paths that sign-off failed by 16.5 ps (runs/signoff-thirteenth.rst).
# The sessions that time either mode read a run-time copy of each sequential library with that
# condition left out of the combinational arcs, in the flow's objects folder, and hold scan_mode as the SDC says.

proc palpa_read_liberty {files} {
  set folder $::env(OBJECTS_DIR)/liberty
  file mkdir $folder
  foreach file $files {
    if {![string match *_SEQ_* [file tail $file]]} {
      read_liberty $file
      continue
    }
    set name [file rootname [file tail $file]]
    if {[file extension $file] eq ".gz"} { set name [file rootname $name] }
    set copy $folder/$name.lib
    if {[file extension $file] eq ".gz"} {
      set text [exec zcat $file]
    } else {
      set in [open $file]
      set text [read $in]
      close $in
    }
    # Only the combinational arcs lose it; pulse width checks and power tables keep theirs.
    set lines [split $text \n]
    set kept {}
    set count 0
    foreach line $lines {
      if {[regexp {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $line] &&
          [regexp {timing_type : combinational} [join [lrange $kept end-3 end]]]} {
        incr count
        continue
      }
      lappend kept $line
    }
    set text [join $kept \n]
    if {!$count} { utl::error FLW 162 "No clock gate condition on a combinational arc in $file" }
    set temporary $copy.[pid]
    set out [open $temporary w]
    puts -nonewline $out $text
    close $out
    file rename -force $temporary $copy
    utl::info FLW 163 "$name: $count clock gate conditions left out"
    read_liberty $copy
  }
}
