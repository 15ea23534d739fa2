# Deliberately damaged copy of the placed design, for the flow check test.
# overlap1 is moved onto overlap0, replica_lfm is turned to R0 and the array
# supply of inverse_bank0 is cut from VDD.

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

proc macro_named {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}?macro" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under $wrapper"
}

set overlap0 [macro_named overlap0]
set overlap1 [macro_named overlap1]
$overlap1 setPlacementStatus PLACED
$overlap1 setLocation {*}[$overlap0 getLocation]
$overlap1 setPlacementStatus FIRM

set replica_lfm [macro_named replica_lfm]
$replica_lfm setPlacementStatus PLACED
$replica_lfm setOrient R0
$replica_lfm setPlacementStatus FIRM

[[macro_named inverse_bank0] findITerm VDDARRAY!] disconnect

write_db $::env(BUILD_DIR)/3_place.odb
