# a copy of a finished level with one cell's VDD pin cut and the VSS vias
# from the M1 rails removed, for the supply check to fail on
read_db $::env(BREAK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    break
  }
}

foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    if {[[$via getBottomLayer] getName] eq "M1"} { odb::dbSBox_destroy $box }
  }
}
write_db $::env(BREAK_OUT)
