# Liberty for OpenROAD stages

# Standard cells go first, so that times stay in ps and loads in fF.
proc read_libraries {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [dict get $::cell_liberty $corner] $::macro_liberty] {
      read_liberty -corner $corner $file
    }
  }
}

# The flow stops on a constraint that names nothing.
# with_output_to_variable loses the SDC inside a proc, so the messages are caught by redirect.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $error
  }
  if {[regexp {WARNING STA-[0-9]+\] [^\n]* not found} $messages]} {
    error "$sdc names objects that do not exist"
  }
}
