# Tool command lines of the project's own checks

# Four-state simulation: file list, top
SIMULATE_CHECK = poppy sim -f $(1) --top $(2)

# Timing checks off, so that the kit's cell models run from their ports
SIMULATE_GATES_OPTIONS = -nospecify

# Activity runs of the power check: cache folder
# The flops' tables start at random, as flops power up in silicon. From X, the state that idle
# never writes stays unknown and shows no toggles. A two-state run of the block gave the same
# power within 1% and ran eight to fourteen times slower.
SIMULATE_POWER = poppy sim --threads 4 --build-threads 4 --cache $(1) -initreg random:1

include scripts/checks/checks.mk
