# Insertion delay behind a partition's clock pin, from its timing view: the
# middle of the rising min_clock_tree_path and max_clock_tree_path tables, in
# the view's time unit.
proc view_insertion {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} { return 0.0 }
  set block [string range $text $start [string first "\n    pin(" $text [expr {$start + 10}]]]
  set ends {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(\w+\) \{\s*values\("([^"]*)"}]
    if {![regexp $pattern $block -> values]} { return 0.0 }
    set numbers [lsort -real [split [string map {" " ""} $values] ,]]
    lappend ends [lindex $numbers [expr {[llength $numbers] / 2}]]
  }
  expr {([lindex $ends 0] + [lindex $ends 1]) / 2.0}
}

# the view of each partition at a corner
proc partition_view {master corner} {
  set name [string toupper [string map {llc_ {}} $master]]
  set variable BANK_${name}_[string toupper $corner]
  expr {[info exists ::env($variable)] ? $::env($variable) : ""}
}
