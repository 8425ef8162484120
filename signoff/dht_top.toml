include = "signoff/dht_top.limits.toml"
design = "designs/dht_top.json"
