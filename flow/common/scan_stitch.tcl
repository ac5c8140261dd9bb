# Stitch the scan flip-flops into SCAN_CHAINS chains by location. The core is
# cut into as many horizontal bands as chains, each holding the same number of
# flip-flops. A chain starts at the east end of its band, runs west through the
# lower half and back east through the upper half, so both ends lie near the
# scan pins on the east edge. Inside a half it snakes through 5 um columns.
# SDFH stores the complement of SI, so every chain inverts at each stage.

proc scan_order {flops width east_to_west} {
  set columns {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend columns [expr {int($x / $width)}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $columns]]
  if {$east_to_west} { set keys [lreverse $keys] }
  set up 1
  foreach key $keys {
    set column [lsort -real -index 2 [dict get $columns $key]]
    if {!$up} { set column [lreverse $column] }
    lappend order {*}$column
    set up [expr {!$up}]
  }
  return $order
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set column_width [expr {5 * [$block getDbUnitsPerMicron]}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -real -index 2 $flops]
set count [llength $flops]
set enable [port_net $block scan_en]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat [scan_order [lrange $band 0 [expr {$half - 1}]] $column_width 1] [scan_order [lrange $band $half end] $column_width 0]]

  # A synchronizer's first stage must not end a chain.
  set last [lindex $order end 0]
  if {[string match *sync* [$last getName]] && [llength $order] > 1} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }

  # The RTL ties scan_out low; the chain's last flip-flop takes over through a buffer.
  set out [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr used }
      }
      if {!$used} { odb::dbInst_destroy $tie }
    }
  }
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out
  set pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]
  set box [$pin getBBox]
  $driver setLocation [expr {[$box xMin] - 2000}] [$box yMin]
  $driver setPlacementStatus PLACED
  puts "scan: chain $chain has [llength $order] flip-flops"
}
