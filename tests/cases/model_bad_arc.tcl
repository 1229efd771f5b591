# The setup arc of fab_data[0] is cut out of a copy of the model.
set file [open $model_library r]
set text [read $file]
close $file
set pin [string first {pin("fab_data[0]") } $text]
set setup [string first {timing_type : setup_rising;} $text $pin]
set start [string last {timing() } $text $setup]
set depth 0
for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
  switch -- [string index $text $at] {
    "\{" { incr depth }
    "\}" { incr depth -1 }
  }
  if {$depth == 0} break
}
set model_library [file join $::env(MODEL_WORK) model_bad_arc.lib]
set file [open $model_library w]
puts -nonewline $file [string replace $text $start $at]
close $file
