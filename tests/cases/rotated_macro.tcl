# A placed database with one host macro turned by 90 degrees, which the floorplan check must reject

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R90"
    break
}
write_db $::env(OUTPUT_DB)
