include = "signoff/axc_tile.limits.toml"
design = "designs/axc_tile.json"
