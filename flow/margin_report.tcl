set near_limit 30.0 ;# ps, sign-off or view slack below this is near the margin
set least_joined 0.99 ;# share of sign-off's endpoints that every view must also time
set classes {scan_same_tree scan_cross_tree macro_pin functional functional_cross_tree}
set stages {placement extraction}
set stage_name [dict create placement "post-tree repair" extraction "router's extraction"]
set flow_folder [file dirname [info script]]

proc give_up {reason} {
  puts "Hold margin report: FAIL $reason"
  exit 1
}

if {[llength $argv] < 3} {
  give_up "usage: margin_report.tcl REPORT TABLE TABLE ..."
}
set report_path [lindex $argv 0]
set table_paths [lrange $argv 1 end]

# MARGINS IN FORCE
proc read_text {path} {
  if {[catch {open $path} channel]} { give_up "cannot read $path" }
  set text [read $channel]
  close $channel
  return $text
}
set settings [read_text $flow_folder/route_config.mk]
if {![regexp -line {^export HOLD_SLACK_MARGIN\s*=\s*([0-9.]+)\s*$} $settings -> post_tree_margin]} {
  give_up "no HOLD_SLACK_MARGIN in route_config.mk"
}
if {![regexp -line {^export ECO_HOLD_MARGIN\s*=\s*([0-9.]+)\s*$} $settings -> eco_margin]} {
  give_up "no ECO_HOLD_MARGIN in route_config.mk"
}
set margins [dict create placement $post_tree_margin extraction $eco_margin]

# TABLES
proc read_table {path} {
  set header [dict create]
  set rows [dict create]
  set number 0
  foreach line [split [read_text $path] \n] {
    incr number
    if {$line eq ""} continue
    if {[regexp {^#(\S+) (.*)$} $line -> key value]} {
      dict set header $key $value
      continue
    }
    if {![regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> pin class slack start]} {
      give_up "$path line $number is unparsed: $line"
    }
    if {$class ni $::classes} { give_up "$path line $number has no class of the account: $class" }
    if {![string is double -strict $slack] || abs($slack) >= 1e29} {
      give_up "$path line $number has no finite slack: $slack"
    }
    if {[dict exists $rows $pin]} { give_up "$path names $pin twice" }
    dict set rows $pin [list $class $slack $start]
  }
  foreach key {corner view mode database parasitics endpoints} {
    if {![dict exists $header $key]} { give_up "$path has no #$key line" }
  }
  if {[dict get $header endpoints] != [dict size $rows]} {
    give_up "$path holds [dict size $rows] endpoints against #endpoints [dict get $header endpoints]"
  }
  if {[dict get $header corner] ni {fast typical} || [dict get $header mode] ni {func shift} ||
      [dict get $header view] ni {placement extraction signoff}} {
    give_up "$path is of no corner, mode and view that the report knows"
  }
  return [dict create header $header rows $rows path $path]
}

set tables {}
set signoff [dict create]
foreach path $table_paths {
  set table [read_table $path]
  set header [dict get $table header]
  set key [list [dict get $header view] [dict get $header corner] [dict get $header mode]]
  foreach other $tables {
    set other_header [dict get $other header]
    if {$key eq [list [dict get $other_header view] [dict get $other_header corner] [dict get $other_header mode]]} {
      give_up "$path and [dict get $other path] are of the same view, corner and mode"
    }
  }
  lappend tables $table
  if {[dict get $header view] eq "signoff"} {
    dict set signoff [dict get $header corner],[dict get $header mode] $table
  }
}

# STATISTICS
proc percentile {sorted fraction} {
  set count [llength $sorted]
  set position [expr {($count - 1) * $fraction}]
  set low [expr {int(floor($position))}]
  set high [expr {min($low + 1, $count - 1)}]
  set low_value [lindex $sorted $low]
  return [expr {$low_value + ($position - $low) * ([lindex $sorted $high] - $low_value)}]
}

proc figures {values} {
  if {[llength $values] == 0} {
    return [list 0 - - - - - -]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double([llength $sorted])}]
  set line [list [llength $sorted]]
  foreach value [list $mean [percentile $sorted 0.5] [percentile $sorted 0.9] [percentile $sorted 0.99] \
                   [lindex $sorted end] [lindex $sorted 0]] {
    lappend line [format %.2f $value]
  }
  return $line
}

# JOIN
# Optimism is view slack less sign-off slack, so a positive value is hold that
# the view promises and sign-off does not find. The class is sign-off's.
set optimism [dict create]
set joins {}
set worst {}
foreach table $tables {
  set header [dict get $table header]
  set view [dict get $header view]
  if {$view eq "signoff"} continue
  set corner [dict get $header corner]
  set mode [dict get $header mode]
  if {![dict exists $signoff $corner,$mode]} {
    give_up "no signoff table at $corner in $mode for [dict get $table path]"
  }
  set reference [dict get $signoff $corner,$mode]
  set signoff_rows [dict get $reference rows]
  set view_rows [dict get $table rows]
  set compared 0
  dict for {pin entry} $view_rows {
    if {![dict exists $signoff_rows $pin]} continue
    lassign [dict get $signoff_rows $pin] class signoff_slack
    set view_slack [lindex $entry 1]
    set difference [expr {$view_slack - $signoff_slack}]
    set near [expr {$signoff_slack < $near_limit || $view_slack < $near_limit}]
    dict lappend optimism [list $view $corner $mode $class all] $difference
    if {$near} {
      dict lappend optimism [list $view $corner $mode $class near] $difference
      dict lappend optimism [list $view near] $difference
    }
    lappend worst [list $difference $view $corner $mode $class $pin $view_slack $signoff_slack]
    incr compared
  }
  set only_view [expr {[dict size $view_rows] - $compared}]
  set only_signoff [expr {[dict size $signoff_rows] - $compared}]
  lappend joins [list $view $corner $mode [dict size $view_rows] [dict size $signoff_rows] $compared \
    $only_view $only_signoff]
  if {$compared < $least_joined * [dict size $signoff_rows]} {
    give_up "[dict get $table path] shares only $compared of [dict size $signoff_rows] endpoints with sign-off"
  }
}
if {[llength $joins] == 0} {
  give_up "no view table to compare with sign-off"
}

# REPORT
proc rst_table {header rows} {
  set widths {}
  foreach cell $header { lappend widths [string length $cell] }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set format [join [lmap width $widths { string cat %-$width s }] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc paragraph {words} {
  set lines {}
  set line ""
  foreach word [split [regsub -all {\s+} [string trim $words] " "] " "] {
    if {$line ne "" && [string length "$line $word"] > 100} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

set database [dict get [lindex $tables 0] header database]
set corners {}
set modes {}
foreach table $tables {
  lappend corners [dict get $table header corner]
  lappend modes [dict get $table header mode]
}
set corners [lsort -unique $corners]
set modes [lsort -unique $modes]
set text {}
lappend text "Hold repair margin" [string repeat - 18] ""
lappend text [paragraph "We timed every hold-checked endpoint of ``[file tail $database]``
  (``$database``) in the view of each hold repair and on sign-off's parasitics, at the
  [join $corners " and "] [expr {[llength $corners] > 1 ? "corners" : "corner"}] and in
  [join $modes " and "] [expr {[llength $modes] > 1 ? "modes" : "mode"}], one router session each,
  with the worst path of each endpoint. The shift mode is read as the repairs read it, with scan_en
  free and the functional port bounds taken out. Sign-off's slack here is the router's timer on
  sign-off's SPEF of the corner, not sign-off's own timing report."] ""
lappend text [paragraph "Optimism is the view's slack less sign-off's slack (ps), so a positive
  value is hold that the view promises and sign-off does not find. An endpoint is near the margin
  where either slack is under [format %g $near_limit] ps. The class is that of the endpoint's worst
  path on sign-off's parasitics, as the hold-buffer account counts it. Percentiles interpolate
  between ranks."] ""
lappend text [paragraph "The hold buffers of this database were inserted with these same views, so
  the figures give the error of each view on one finished netlist. They do not show how many
  endpoints a repair would have left short with another margin."] ""
lappend text [paragraph "The post-tree repair timed the slow and fast corners, so its typical rows
  show the placement estimate at a corner that the repair did not time. The extraction rows are the
  router's own extraction of the routed layout, at the fast corner and at the typical one, each in a
  session of its own. No repair judges hold on it any longer: the trim and the routed hold ECO read
  sign-off's own SPEF of each layout, and their margin (ECO_HOLD_MARGIN, [format %g $eco_margin] ps)
  stands for the two timers' difference on the same SPEF, not for an extraction error. The
  extraction rows show what that change removed."] ""
set spef_by_corner [dict create]
dict for {key table} $signoff {
  dict set spef_by_corner [dict get $table header corner] [dict get $table header parasitics]
}
if {[dict exists $spef_by_corner fast] && [dict exists $spef_by_corner typical]} {
  set fast_spef [dict get $spef_by_corner fast]
  set typical_spef [dict get $spef_by_corner typical]
  if {[file exists $fast_spef] && [file exists $typical_spef] && ![catch {exec cmp -s $fast_spef $typical_spef}]} {
    lappend text [paragraph "Sign-off's SPEF files of the two corners are the same, byte for byte,
      so on the sign-off side the corners differ by their libraries only. The sign-off command's
      help (timing, corners and parasitics) gives ASAP7 one set of extraction rules."] ""
  }
}

set join_rows {}
foreach join $joins {
  lassign $join view corner mode view_count signoff_count compared only_view only_signoff
  lappend join_rows [list [dict get $stage_name $view] $corner $mode $view_count $signoff_count $compared \
    $only_view $only_signoff]
}
lappend text "Endpoints" [string repeat ~ 9] ""
lappend text [rst_table {stage corner mode view sign-off compared "view only" "sign-off only"} $join_rows] ""

set summaries {}
foreach stage $stages {
  set rows {}
  foreach corner {fast typical} {
    foreach mode {func shift} {
      foreach class $classes {
        if {![dict exists $optimism [list $stage $corner $mode $class all]]} continue
        foreach set {all near} {
          set key [list $stage $corner $mode $class $set]
          set values [expr {[dict exists $optimism $key] ? [dict get $optimism $key] : {}}]
          lappend rows [concat [list $corner $mode $class $set] [figures $values]]
        }
      }
    }
  }
  if {[llength $rows] == 0} continue
  set title "[dict get $stage_name $stage] ($stage view)"
  set title [string toupper [string index $title 0]][string range $title 1 end]
  lappend text $title [string repeat ~ [string length $title]] ""
  lappend text [rst_table {corner mode class set endpoints mean median p90 p99 max min} $rows] ""

  set pooled [figures [expr {[dict exists $optimism [list $stage near]] ? [dict get $optimism [list $stage near]] : {}}]]
  lassign $pooled count mean median p90 p99 maximum minimum
  set margin [dict get $margins $stage]
  # No repair reads the router's extraction any longer, so its figures are set
  # beside the ECO's margin on sign-off's SPEF only for comparison.
  set against [expr {$stage eq "extraction" ? "no repair reads this view; the ECO's margin on sign-off's SPEF is $margin ps" : "margin $margin ps"}]
  set summary [format "%s (%s view): 99th percentile of the optimism near the margin %s ps over %d endpoints of all classes, modes and corners, largest %s ps, %s" \
    [dict get $stage_name $stage] $stage $p99 $count $maximum $against]
  lappend summaries $summary
  set against_text [expr {$stage eq "extraction" ? "No repair reads this view; the ECO keeps $margin ps on sign-off's SPEF." : "The stage's margin is $margin ps."}]
  lappend text [paragraph "Over all classes, modes and corners, the $count endpoints near the margin
    give a 99th percentile of $p99 ps and a largest optimism of $maximum ps. $against_text"] ""

  set ranked [lsort -real -decreasing -index 0 [lsearch -all -inline -index 1 $worst $stage]]
  set worst_rows {}
  foreach entry [lrange $ranked 0 9] {
    lassign $entry difference view corner mode class pin view_slack signoff_slack
    lappend worst_rows [list [format %.2f $difference] $corner $mode $class [format %.2f $view_slack] \
      [format %.2f $signoff_slack] "``$pin``"]
  }
  lappend text "Largest optimism over all endpoints:" ""
  lappend text [rst_table {optimism corner mode class view sign-off endpoint} $worst_rows] ""
}

lappend text "Summary" [string repeat ~ 7] ""
foreach summary $summaries {
  lappend text "- $summary."
}
lappend text ""
lappend text "Tables read:" ""
foreach table $tables {
  set header [dict get $table header]
  lappend text "- [dict get $header view], [dict get $header corner], [dict get $header mode]:\
[dict get $header endpoints] endpoints, parasitics ``[dict get $header parasitics]``"
}

set channel [open $report_path w]
puts $channel [join $text \n]
close $channel
foreach summary $summaries {
  puts "Hold margin report: $summary"
}
puts "Hold margin report: written to $report_path"
