# Issoudun-FMX chip, release 1.0

include = ["signoff/fmx_chip.limits.toml", "signoff/fmx_chip.common.toml"]
design = "designs/fmx_chip.json"

[files]
synth = "build/fmx_chip/synth.v"
def = "build/fmx_chip/final.def"
gds = "build/fmx_chip/final.gds"

