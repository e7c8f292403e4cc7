# Legalization set-up

set block [ord::get_db_block]

# Take repair cells out of the capture regions
# Repair puts the buffers that it adds into the group of the cell that they drive from, so buffers
# on the capture flops' outputs would be dragged from their loads into the region.
set released 0
foreach region [$block getRegions] {
    if {![string match read_capture_* [$region getName]]} continue
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            if {[odb::dbIntProperty_find $inst read_capture_x] ne "NULL"} continue
            $group removeInst $inst
            incr released
        }
    }
}
puts "legalize: released $released repair cells from the capture regions"

# Lift the density limits for legalization
# The legalizer holds these limits strictly, while global placement and repair fill the channels and
# the gaps a little past them, and it pushed thousands of cells out by up to 500 um. The limits have
# shaped the global placement, so they are lifted here and put back once the cells are legal.
set ::lifted_blockages {}
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density == 0} continue
    set box [$blockage getBBox]
    lappend ::lifted_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $density]
    odb::dbBlockage_destroy $blockage
}
puts "legalize: lifted [llength $::lifted_blockages] density-limited blockages"
