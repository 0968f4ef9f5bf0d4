# Count the markers of a detailed route report. The router writes the file,
# empty when it has no marker, so a missing file is an error, and so is a
# marker without its type, sources and box.
proc count_markers {file} {
  if {![file exists $file]} {
    error "no routing report $file"
  }
  set drc [open $file]
  set text [read $drc]
  close $drc
  set markers [regexp -all -line {^violation type} $text]
  set boxes [regexp -all -line {^\s*bbox = \(} $text]
  if {$markers != $boxes || [string length [string trim $text]] > 0 && $markers == 0} {
    error "unread lines in $file: $markers markers, $boxes boxes"
  }
  return $markers
}
