# Stage settings

# Read one setting from a stage's script without running the script. The
# release 1.2 spare stage keeps its grid in its own script, which is hashed
# into that build, so its settings are read from the text and not moved out.
proc stage_setting {path name} {
  set in [open $path]
  set text [read $in]
  close $in
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp "^\\s*set\\s+$name\\s" $command]} {
      return [lindex $command 2]
    }
    set command ""
  }
  error "no setting $name in $path"
}
