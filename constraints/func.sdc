# Functional mode

set mode func
source constraints/ajuga_trk.sdc
