# Scan shift mode

set mode shift
source constraints/ajuga_trk.sdc
