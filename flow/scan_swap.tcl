source flow/settings.tcl
open_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Each flop becomes its scan twin under the same name, nets and fence; the scan enable joins scan_en,
# and the scan input stays open until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $twin }
  incr swapped
}
global_connect
puts "scan flops: $swapped"

save_stage scan_swap
