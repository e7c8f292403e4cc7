# Cut resistance from the technology LEF

# Give every cut layer the technology LEF's resistance
# The platform's wire settings store a tenth of it (2 ohm for Via1), so extraction read via-rich
# nets faster than sign-off does, which takes the LEF's values.
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
set restored 0
foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        incr restored
    }
}
close $lef
if {$restored == 0} { error "cut resistance: no cut layer resistance in $::env(TECH_LEF)" }
puts "cut resistance: $restored cut layers take the technology LEF's values"
