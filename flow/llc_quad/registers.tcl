# Way select stays in each pair's channel. The read registers and the local
# copy of the read way of words 2k and 2k+1 start in the channel of their
# macro pair, level with the read data pins, and are held there through
# global placement, which then gathers the select gates round them. Left to
# the placer, they went east with the correction logic, and each channel's
# mouth had to carry all four ways' read data down to the band (in trial
# routes 1,100 overflowed tracks there, 163 with this).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# channels between the macro pairs, from the data macros' edges, and the
# opening east of the check column, which the die edge closes
set edges {}
set column_bottom {}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    dict set edges check [list 0 {} [$box xMax] 1 [$die xMax] {}]
    continue
  }
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp {u_way(\d)\.u_data(\d)\d} [$inst getName] -> way word]} continue
  dict lappend edges [expr {$word / 2}] [expr {$way / 2}] [$box xMin] [$box xMax]
  lappend column_bottom [$box yMin]
}
set column_bottom [tcl::mathfunc::min {*}$column_bottom]
set low [expr {$column_bottom + 30 * $dbu}]
set high [expr {$column_bottom + 120 * $dbu}]
set halo [expr {int(1.5 * $dbu)}]

# The check bits of every word go to the opening east of the check column,
# so that their way select sits there too. Left to the placer, they went to
# the port registers, and all four ways' check bytes came down the opening (539
# nets over 435 tracks). The clock gate of the read registers stays with the
# data bits, so that its branch of the tree is short and its clock comes late
# enough for its enables.
set held {}
foreach inst [$block getInsts] {
  if {![regexp {^g_slice\\?\[(\d)\\?\]\.u_slice\.(rd_way7|raw8\\?\[(\d+)\\?\]|u_icg_raw8)} [$inst getName] -> word name bit]} continue
  dict lappend held [expr {$bit ne "" && $bit >= 64 ? "check" : $word / 2}] $inst
}

set columns 4
dict for {pair insts} $held {
  set left {}
  set right {}
  foreach {side x0 x1} [dict get $edges $pair] {
    if {$side == 0} { lappend left $x1 } else { lappend right $x0 }
  }
  set x0 [expr {[tcl::mathfunc::max {*}$left] + $halo}]
  set x1 [expr {[tcl::mathfunc::min {*}$right] - $halo}]
  set rows [expr {int(ceil([llength $insts] / double($columns)))}]
  set pitch [expr {($high - $low) / $rows / $row_height * $row_height}]
  set step [expr {($x1 - $x0) / $columns / $site_width * $site_width}]
  set index 0
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $insts] {
    set x [expr {($x0 + ($index % $columns) * $step) / $site_width * $site_width}]
    set y [expr {$low / $row_height * $row_height + ($index / $columns) * $pitch}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
}
puts "registers: [llength [concat {*}[dict values $held]]] read registers held in their channels"

# Port registers start beside their pins. A port path has a quarter of the
# period less the clock's derates, and hold at the fast corner wants buffers on
# every input, so the wire from pin to register has to be short.
proc is_register {inst} { string match SDF* [[$inst getMaster] getName] }

proc port_registers {port} {
  set found {}
  set net [$port getNet]
  if {$net eq "NULL"} { return {} }
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_register $inst]} { lappend found $inst; continue }
      if {[[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach sink [[$output getNet] getITerms] {
          if {[$sink isInputSignal] && [is_register [$sink getInst]]} { lappend found [$sink getInst] }
        }
      }
    }
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} { lappend found $inst; continue }
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach source [[$input getNet] getITerms] {
          if {[$source isOutputSignal] && [is_register [$source getInst]]} { lappend found [$source getInst] }
        }
      }
    }
  }
  return [lsort -unique $found]
}

set east [expr {[$die xMax] - 2 * $dbu}]
set depth [expr {32 * $dbu}]
set column [expr {30 * $site_width}]
set pitch [expr {2 * $row_height}]
set taken {}
set ports {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL" || [$port getName] in {clk scan_en}} continue
  set box [[lindex [$port getBPins] 0] getBBox]
  lappend ports [list $port [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The command pipeline sits with the command pins, since the reset and the
# command reach most of its registers through a buffer or a gate.
set control {}
foreach inst [$block getInsts] {
  if {[string match u_ctrl.* [$inst getName]] && [is_register $inst]} { lappend control $inst }
}
set command_y [lindex [lsearch -inline -index 0 $ports [$block findBTerm cmd_rd]] 1]

set placed 0
foreach entry [concat [lsort -integer -index 1 $ports] [list [list {} $command_y]]] {
  lassign $entry port y
  set registers [expr {$port eq "" ? $control : [port_registers $port]}]
  # wide fanouts are left to the placer
  if {$port ne "" && [llength $registers] > 64} continue
  foreach inst $registers {
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set row [expr {$y / $pitch}]
    set best {}
    for {set ring 0} {$best eq "" && $ring < 200} {incr ring} {
      foreach step [list $ring [expr {-$ring}]] {
        for {set slot 0} {$slot < $depth / $column} {incr slot} {
          set key "[expr {$row + $step}],$slot"
          if {[dict exists $taken $key] || $row + $step < 0} continue
          set best [list [expr {$east - ($slot + 1) * $column}] [expr {($row + $step) * $pitch}]]
          dict set taken $key 1
          break
        }
        if {$best ne ""} break
      }
    }
    $inst setLocation {*}$best
    $inst setPlacementStatus FIRM
    incr placed
  }
}
puts "registers: $placed port registers held beside their pins"
