# Drongo-CE Rev A, the flat block
include = ["signoff/drongo_ce.limits.toml", "signoff/power_sources.toml", "signoff/drongo_ce_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/drongo_ce.v"
def = "build/pnr/drongo_ce.final.def"
gds = "build/pnr/drongo_ce.final.gds"
