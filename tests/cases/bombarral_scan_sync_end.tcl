# planted fault: a synchronizer's first stage is moved to the end of chain 0's segment, just ahead of the partition
read_db $::env(BOMBARRAL_BUILD)/scan.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *.stage1* $name] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set second [$block findInst [string map {.stage1 .stage2} $name]]
  if {$second ne "NULL" && [[$second findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
    set first $inst
    break
  }
}
puts "moving [$first getName] to the end of chain 0"

set before [[$first findITerm SCD] getNet]
[$second findITerm SCD] disconnect
[$second findITerm SCD] connect $before

set macro_pin [[$block findInst u_swcore] findITerm scan_in\[0\]]
set last [$macro_pin getNet]
[$first findITerm SCD] disconnect
[$first findITerm SCD] connect $last
$macro_pin disconnect
$macro_pin connect [[$first findITerm Q] getNet]

write_db $::env(BOMBARRAL_BUILD)/scan_fault.odb
