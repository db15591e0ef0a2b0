include = "signoff/merope_rx.common.toml"
name = "merope_rx_final"
design = "build/final_rev/design.json"
patience = 4

[files]
synth = "build/final_rev/flow/synth/merope_rx.v"
odb = "build/final_rev/flow/final/merope_rx.odb"
gds = "build/final_rev/flow/final/merope_rx.gds"
def = "build/final_rev/flow/final/merope_rx.def"

# The final revision keeps the base's outline and every pin's name, layer and position.
[frozen]
start = "build/flow/final/merope_rx.odb"
keep = ["pins", "pin_order", "outline"]
