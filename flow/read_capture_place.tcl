# SRAM read capture placement

set block [ord::get_db_block]

# Move each capture cell over its read data pin
# The global placer keeps the cells in their region but pulls them along it toward their loads, up
# to 700 um from the pin. Each cell goes back to its pin's x at its own row, and legalization then
# spreads the cells of a pin within the region.
set moved 0
foreach region [$block getRegions] {
    if {![string match read_capture_* [$region getName]]} continue
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set pin_x [odb::dbIntProperty_find $inst read_capture_x]
            if {$pin_x eq "NULL"} continue
            set x [expr {[$pin_x getValue] - [[$inst getMaster] getWidth] / 2}]
            $inst setLocation $x [lindex [$inst getLocation] 1]
            incr moved
        }
    }
}
puts "read capture: moved $moved cells to their pins"
if {$moved == 0} { error "read capture: no capture cell found in a region" }
