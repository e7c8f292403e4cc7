# Placed layout as DEF

read_db $::env(LAYOUT_ODB)

# Tie the supply pins of cells added after the grid
# The scan port buffers come in after global placement, and the flow ties their supplies only
# at the end, so the placed DEF would show them unconnected.
global_connect
write_def $::env(LAYOUT_DEF)
