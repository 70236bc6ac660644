include = "signoff/cqf_port.limits.toml"
design = "designs/cqf_port.json"
