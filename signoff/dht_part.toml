include = "signoff/dht_part.limits.toml"
design = "designs/dht_part.json"
