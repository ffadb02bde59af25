# Place-and-route settings of the tool's own, run by the layout flow's hooks

# Setup repair at placement
# The misses left after placement are deep logic in a core with over half its
# area free, so repair may trade more area for period than by default, and
# goes on to the ends within reach once the worst one stops improving.
PNR_HOOK_REPAIR ?= set_opt_config -area_per_period 10 -close_reachable 1

# Repair after detailed routing
# The router's own loop extracts, repairs setup and hold, routes what changed
# and takes back a round that made things worse.
PNR_HOOK_ROUTED_REPAIR ?= repair_routed_timing -extract_args "-ext_model_file $$::platform_dir/rcx_patterns.rules" -hold_margin $$::hold_margin
