# Density limits after legalization

# Put back the blockages that legalization went without
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach blockage $::lifted_blockages {
    lassign $blockage x0 y0 x1 y1 density
    create_blockage -region [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}] \
        -max_density $density
}
puts "legalize: restored [llength $::lifted_blockages] density-limited blockages"
