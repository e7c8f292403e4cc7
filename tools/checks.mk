# Tool command lines of the project's own checks

# Four-state simulation: file list, top
SIMULATE_CHECK = poppy sim -f $(1) --top $(2)

# Timing checks off, so that the kit's cell models run from their ports
SIMULATE_GATES_OPTIONS = -nospecify

include scripts/checks/checks.mk
