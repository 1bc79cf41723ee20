# =============================================================================
# detail_place.tcl : placement improvement around the arbiter's region
# =============================================================================

# improve_placement stops on a group that has a region (DPL-0400, no
# segment for a cell), so the mc_bank_arb group is lifted for it and put
# back before a last legalization, which returns any cell that left.
set block [ord::get_db_block]

# Spare cells keep their legal places from here on. Placement improvement
# moved a spare group's tie cell 19 um on run r16, since spares have no
# wires to hold them.
set spares 0
foreach inst [$block getInsts] {
  if { [string match "spare_*" [$inst getName]] } {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
utl::info FLW 932 "$spares spare cells fixed in place."

set group [$block findGroup mc_bank_arb]
if { $group == "NULL" } {
  utl::error FLW 930 "The mc_bank_arb group is missing before placement improvement."
}
set region [$group getRegion]
set members [$group getInsts]
odb::dbGroup_destroy $group

improve_placement

set group [odb::dbGroup_create $region mc_bank_arb]
foreach inst $members {
  $group addInst $inst
}
detailed_placement
utl::info FLW 931 "Placement violations [check_placement -verbose]."

source [file join [file dirname [info script]] connect.tcl]
