# A copy of a flow database with spares broken in seven ways, for the spare check
#
#   CASE_DB=build/pnr/place.odb CASE_OUT=dir openroad -exit tests/cases/spares_broken.tcl
#
# One spare is moved by one site, one removed, one unfixed, one given
# another master, one flipped, one buffer output made to drive an inverter
# of its cluster, and one NAND2 output put on a net with no load. The check
# must report each of them.

source flow/lib/common.tcl
source flow/lib/spares.tcl

set out $::env(CASE_OUT)
file mkdir $out
read_db $::env(CASE_DB)
set block [ord::get_db_block]

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no spare $name"
  }
  return $inst
}

# odb refuses to move, flip or swap a fixed cell, so each is unfixed for
# the change and fixed again.
set moved [spare spare_05_nand2_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [[lindex [$block getRows] 0] getSpacing]}] $y
$moved setPlacementStatus FIRM

odb::dbInst_destroy [spare spare_10_xor2_0]

[spare spare_15_aoi21_0] setPlacementStatus PLACED

set swapped [spare spare_20_inv_0]
$swapped setPlacementStatus PLACED
$swapped swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
$swapped setPlacementStatus FIRM

set flipped [spare spare_25_nor2_1]
$flipped setPlacementStatus PLACED
$flipped setOrient [expr {[$flipped getOrient] eq "R0" ? "MY" : "R180"}]
$flipped setPlacementStatus FIRM

set load [odb::dbNet_create $block case_spare_load]
[[spare spare_30_buf_0] findITerm Y] connect $load
set input [[spare spare_30_inv_1] findITerm A]
$input disconnect
$input connect $load

[[spare spare_03_nand2_0] findITerm Y] connect [odb::dbNet_create $block case_spare_open]

write_db $out/broken.odb
puts "case: $out/broken.odb written"
