include = ["signoff/alyssum_sync.limits.toml", "signoff/alyssum_sync.design.toml"]
design = "design.json"

[vars]
synth = "build/synth"
final = "build/flow/final"

[files]
synth = "$synth/alyssum_sync.v"
def = "$final/alyssum_sync.def"
gds = "$final/alyssum_sync.gds"
