# Layout flow constraints

# Leave scan_en free, so that the shift paths get hold repair too.
set mode flow
source constraints/ajuga_trk.sdc

# Static test mode
# scan_mode holds still in every mode and each sign-off mode fixes it by case analysis, so no path
# starts at it. It is cut here only as a start point, so that both legs of the reset bypass stay
# timed in the flow.
set_false_path -from [get_ports scan_mode]
