set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $::env(CHECK_PARTITION_LEF)
read_def $::env(CHECK_CHIP_DEF)
set block [ord::get_db_block]

# the rows beside the keep-out are dropped, which takes 350 um off the core's height and leaves the cells as they are
set core [$block getCoreArea]
set cut [expr {[$core yMax] - round(350.0 * [$block getDbUnitsPerMicron])}]
set dropped 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $cut} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "dropped $dropped rows north of [expr {$cut / 1000.0}] um"
write_def $::env(CHECK_BAD_DEF)
