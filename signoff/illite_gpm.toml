include = ["signoff/illite_gpm.limits.toml", "signoff/feed_points.toml", "signoff/illite_gpm.common.toml", "signoff/modes_709.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/illite_gpm.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
