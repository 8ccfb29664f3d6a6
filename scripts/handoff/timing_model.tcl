read_db $::env(HANDOFF_ODB)

# one corner per session, because with several corners loaded every view takes the
# slow clock-to-output
set corner $::env(HANDOFF_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# read the sequential libraries without the condition on the ICG clock arcs, or in
# scan_shift, where scan_en holds every gate open, the registers behind the gates are
# unclocked and their ports get no arcs. Each session writes its own copies, because the
# two modes of a corner may run at once.
source $::env(PROJECT_ROOT)/flow/icg_liberty.tcl
set icg_folder $::env(HANDOFF_WORK)/icg_liberty/$::env(HANDOFF_LIBRARY)
file mkdir $icg_folder
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set lib [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    if {$group eq "SEQ"} {
      set lib [write_liberty_icg_fixed $lib $icg_folder]
    }
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_spef $::env(HANDOFF_SPEF)

# the boundary driving cell is left out, because the writer would count its delay into
# every arc of the model
set constraints [open $::env(HANDOFF_SDC)]
set lines [split [read $constraints] "\n"]
close $constraints
set sdc_file $::env(HANDOFF_WORK)/[file rootname [file tail $::env(HANDOFF_MODEL)]].sdc
set stripped [open $sdc_file w]
puts $stripped [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $stripped
set ::clock_tree_built 1
read_sdc $sdc_file

report_checks -path_delay max -group_path_count 1 -format end

# mean arrival at the registers, against which the port budgets are set
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "clock arrival: %s, mean %.1f ps at %s" $name [mean_clock_arrival $name] $corner]
}
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name alnus_agg $::env(HANDOFF_MODEL)
puts "timing model: $::env(HANDOFF_MODEL) at $corner"
