# Top with an ECC SRAM in the south band

# Move the SRAM of pc0's ECC bank from beside the partition row into the
# south band, where it faces no partition and has no partner, which the
# floorplan check must report as an SRAM standing alone.
set source $::env(CASE_SOURCE)
set target $::env(CASE_TARGET)
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram [$block findInst {u_datapath/u_exp_store/g_pc\[0\].g_bank\[4\].u_sram/u_ram}]
if {$sram eq "NULL"} {
  error "case: pc0's ECC SRAM is not in $source"
}
$sram setPlacementStatus PLACED
$sram setLocation [expr {[$core xMin] + round(20.0 * $dbu)}] [expr {[$core yMin] + round(2.16 * $dbu)}]
file mkdir [file dirname $target]
write_db $target
puts "case: moved [$sram getName] into the south band in $target"
