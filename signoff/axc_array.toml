include = "signoff/axc_array.limits.toml"
design = "designs/axc_array.json"
