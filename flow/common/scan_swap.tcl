# Every flip-flop becomes its scan twin of the same drive and threshold. Both
# store the complement of their data at QN, so the logic is unchanged. The
# twin has two more pins, which odb's swapMaster refuses, so each flip-flop is
# made anew under its own name. SE and SI stay open until the chains are
# stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "no scan twin for $master" }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"
