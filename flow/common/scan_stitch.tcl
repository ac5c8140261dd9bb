# Stitch the scan flip-flops into chains by location. The flip-flops of each
# clock are cut into as many horizontal bands as the clock has chains, each
# holding the same number of flip-flops. A chain starts at the SCAN_END end of
# its band (east unless set), runs across through the lower half and back
# through the upper half, so both ends lie near the scan pins on that side.
# Inside a half it snakes through 5 um columns. SDFH stores the complement of
# SI, so every chain inverts at each stage.
#
# SCAN_DOMAINS lists each clock port with its number of chains, in chain
# order, for a level with more than one clock; without it every flip-flop
# shares SCAN_CHAINS chains. The first chain takes scan_in[SCAN_FIRST_CHAIN].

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

# The clock port behind a net, followed back through buffers, inverters and
# the CLK pins of clock gates.
proc clock_port {net} {
  set visited {}
  set port ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists ::scan_clock_port($name)]} {
      set port $::scan_clock_port($name)
      break
    }
    lappend visited $name
    set next NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne ""} break
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inputs {}
      foreach pin [[$driver getInst] getITerms] {
        if {![$pin isInputSignal]} continue
        if {[[$pin getMTerm] getName] eq "CLK"} {
          set inputs [list $pin]
          break
        }
        lappend inputs $pin
      }
      if {[llength $inputs] == 1} { set next [[lindex $inputs 0] getNet] }
    }
    set net $next
  }
  foreach name $visited { set ::scan_clock_port($name) $port }
  return $port
}

set block [ord::get_db_block]
set column_width [expr {5 * [$block getDbUnitsPerMicron]}]
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set west_end [expr {[info exists ::env(SCAN_END)] && $::env(SCAN_END) eq "west"}]
set domains [expr {[info exists ::env(SCAN_DOMAINS)] ? $::env(SCAN_DOMAINS) : [list "" $::env(SCAN_CHAINS)]}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -real -index 2 $flops]
set enable [port_net $block scan_en]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set die [$block getDieArea]

set chain $first_chain
set stitched 0
foreach {clock chains} $domains {
  set members {}
  foreach flop $flops {
    if {$clock eq "" || [clock_port [[[lindex $flop 0] findITerm CLK] getNet]] eq $clock} { lappend members $flop }
  }
  set count [llength $members]
  incr stitched $count

  for {set index 0} {$index < $chains} {incr index} {
    set band [lrange $members [expr {$index * $count / $chains}] [expr {($index + 1) * $count / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lrange $band 0 [expr {$half - 1}]]
    set upper [lrange $band $half end]
    set order [concat [scan_order $lower $column_width [expr {!$west_end}]] [scan_order $upper $column_width $west_end]]

    # A synchronizer's first stage must not end a chain.
    set last [lindex $order end 0]
    if {[regexp {sync[^.]*\.(meta|(stage|sync|ff)_?0|(stage|sync|ff)\\?\[0\\?\])} [$last getName]] && [llength $order] > 1} {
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
    if {[$box xMin] == [$die xMin]} {
      $driver setLocation [expr {[$box xMax] + 2000}] [$box yMin]
    } else {
      $driver setLocation [expr {[$box xMin] - 2000}] [$box yMin]
    }
    $driver setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $order] flip-flops"
    incr chain
  }
}
if {$stitched != [llength $flops]} {
  error "scan: [expr {[llength $flops] - $stitched}] of [llength $flops] flip-flops run on no clock in SCAN_DOMAINS"
}
