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
