# Layout flow constraints

# Leave scan_en and scan_mode free, so that the shift paths get hold repair too.
set mode flow
source constraints/ajuga_trk.sdc
