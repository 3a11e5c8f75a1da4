# ------------------------------------------------------------------------------
# teesta_acq_eco.toml
# Sign-off configuration of the metal-only ECO at the 137 MHz grade
# ------------------------------------------------------------------------------

include  = ["signoff/teesta_acq.limits.toml", "signoff/teesta_acq_chip.toml"]
design   = "build/eco_metal/design.json"
patience = 4

# The ECO is judged against the release database that it starts from
[vars]
eco         = "build/eco_metal"
eco_start   = "build/final/teesta_acq"
core_period = "7.30"

[files]
synth = "$eco/synth/teesta_acq.v"
odb   = "$eco/teesta_acq.odb"
gds   = "$eco/teesta_acq.gds"

# Spares in the base layers take the change, so only metal and vias may
# differ from the release. Cells, their places and fill, the pins and the
# outline stay as taped out.
[frozen]
start  = "$eco_start.odb"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO on the spare cells of the release database"
