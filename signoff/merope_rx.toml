include = "signoff/merope_rx.common.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/merope_rx.v"
odb = "build/flow/final/merope_rx.odb"
gds = "build/flow/final/merope_rx.gds"
def = "build/flow/final/merope_rx.def"

