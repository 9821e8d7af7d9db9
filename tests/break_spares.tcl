read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

switch $::env(SPARE_BREAK) {
  moved {
    set inst [$block findInst spare12_nand2_0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    $inst setPlacementStatus FIRM
  }
  resized {
    [$block findInst spare12_inv_0] setDoNotTouch 0
    [$block findInst spare12_inv_0] swapMaster [$db findMaster sg13g2_inv_2]
  }
  loaded {
    set inst [$block findInst spare12_nor2_0]
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block spare12_nor2_0_load]
    [$inst findITerm Y] connect $net
    set load [[$block findInst spare12_inv_1] findITerm A]
    [$load getInst] setDoNotTouch 0
    [$load getNet] setDoNotTouch 0
    $load disconnect
    $load connect $net
  }
  held {
    [$block findInst spare12_dfrbpq_0] setDoNotTouch 1
  }
  default {
    error "unknown break $::env(SPARE_BREAK)"
  }
}
write_db $::env(SPARE_OUT)
