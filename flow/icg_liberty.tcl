# Liberty of the corners in CORNERS, with the condition taken off the clock arcs of the ICG
# cells: OpenSTA passes no clock edge through an ICG whose test enable or enable is held at 1
# by case analysis while that arc carries the condition "(ENA) + (!ENA * SE)", so in
# scan_shift every register behind a clock gate would be left unclocked (and its hold
# untimed) in the flow's sessions, while sign-off times them. Run-time copies of the
# sequential libraries go to ICG_LIBERTY_DIR; the other libraries are read as they are.
proc read_liberty_icg_fixed {} {
  set folder $::env(ICG_LIBERTY_DIR)
  file mkdir $folder
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      if {[string match "*_SEQ_*" [file tail $lib]] && ![string match "*.gz" $lib]} {
        read_liberty -corner $corner [write_liberty_icg_fixed $lib $folder]
      } else {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# copy of one sequential library in folder, without the condition on the ICG clock arcs
proc write_liberty_icg_fixed {lib folder} {
  set copy [file join $folder [file tail $lib]]
  set stream [open $lib]
  set lines [split [read $stream] "\n"]
  close $stream
  set taken 0
  set timing_type ""
  set out {}
  foreach line $lines {
    set text [string trim $line]
    if {[string match "timing () \{" $text]} {
      set timing_type ""
    } elseif {[regexp {^timing_type : (\S+);$} $text -> type]} {
      set timing_type $type
    }
    if {$text eq {when : "(ENA) + (!ENA * SE)";} && [string match "combinational*" $timing_type]} {
      lappend out ""
      incr taken
      continue
    }
    lappend out $line
  }
  if {$taken == 0} {
    error "icg liberty: no ICG clock arc condition in $lib"
  }
  set stream [open $copy w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  puts "icg liberty: $taken clock arc conditions taken off in [file tail $lib]"
  return $copy
}
