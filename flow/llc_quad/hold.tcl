# The cells between an input port and its first register go to LVT. A port
# path has to fit a fast-corner hold need of 40 to 50 ps into what the slow
# corner leaves of setup, so each cell's slow delay over its fast delay counts
# double. The RVT buffers and gates there took 2.6 times longer at the slow
# corner, the LVT ones about twice.
proc inputs_to_lvt {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL"} continue
    set front [list [$port getNet]]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [$master isSequential]} continue
          set name [$master getName]
          if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} lvt] && [[ord::get_db] findMaster $lvt] ne "NULL"} {
            replace_cell [get_cells [$inst getName]] $lvt
            incr swapped
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
      set front $next
    }
  }
  return $swapped
}

# The repair leaves a few ends short where its reserve for wires to come
# takes the rest of the setup slack, and its smallest delay cell costs 20 ps
# at the slow corner. At each such end the buffers on the path step up one
# size at a time through the LVT delay cells, while setup at the slow corner
# holds, and an end that is still short gets a delay cell of its own.
set ::hold_steps {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc step_up {cell pin} {
  set master [get_property $cell ref_name]
  set index [lsearch $::hold_steps $master]
  if {$index < 0 && ![string match BUF*_ASAP7_75t_L $master]} { return 0 }
  if {$index == [llength $::hold_steps] - 1} { return 0 }
  set hold [get_property [get_pins $pin] slack_min]
  replace_cell $cell [lindex $::hold_steps [expr {$index + 1}]]
  if {[get_property [get_pins $pin] slack_max] < 0 || [get_property [get_pins $pin] slack_min] <= $hold} {
    replace_cell $cell $master
    return 0
  }
  return 1
}

proc patch_hold {count} {
  set patched 0
  foreach end [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [$end pin]]
    set cells {}
    foreach point [[$end path] pins] {
      set cell [get_cells -of_objects $point]
      if {[get_property $cell is_buffer] && [lsearch $cells $cell] < 0} { lappend cells $cell }
    }
    set moved 1
    while {$moved && [get_property [get_pins $pin] slack_min] < 0} {
      set moved 0
      foreach cell $cells {
        if {[get_property [get_pins $pin] slack_min] >= 0} break
        if {[step_up $cell $pin]} { set moved 1; incr patched }
      }
    }
    if {[get_property [get_pins $pin] slack_min] >= 0} continue
    set fits ""
    foreach size $::hold_steps {
      set cell [insert_buffer -buffer_cell $size -load_pins [list $pin] -buffer_name hold_patch -net_name hold_patch]
      set setup [get_property [get_pins $pin] slack_max]
      set hold [get_property [get_pins $pin] slack_min]
      remove_buffers [get_cells [get_full_name $cell]]
      if {$setup < 0} break
      set fits $size
      if {$hold >= 0} break
    }
    if {$fits eq ""} continue
    insert_buffer -buffer_cell $fits -load_pins [list $pin] -buffer_name hold_patch -net_name hold_patch
    incr patched
  }
  return $patched
}
