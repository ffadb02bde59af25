# Drongo-CE Rev B, the metal-only ECO on Rev A's routed database
include = ["signoff/drongo_ce_revb.limits.toml", "signoff/power_sources.toml", "signoff/drongo_ce_common.toml"]
design = "build/revb_src/design.json"
patience = 3

[files]
synth = "build/revb/synth_patched/drongo_ce.v"
def = "build/pnr_revb/drongo_ce_revb.final.def"
gds = "build/pnr_revb/drongo_ce_revb.final.gds"

# Only spare gates are connected and only wires change, so Rev A's cells,
# places, pins, outline and clock tree stand as they were.
[frozen]
start = "build/pnr/drongo_ce.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "Rev B is a metal-only respin of Rev A: both changes are made of Rev A's spare gates and new wires"
