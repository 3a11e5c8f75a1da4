# ------------------------------------------------------------------------------
# teesta_acq.toml
# Sign-off configuration of the Teesta-ACQ chip at its 137 MHz grade
# ------------------------------------------------------------------------------

include  = ["signoff/teesta_acq.limits.toml", "signoff/teesta_acq_chip.toml"]
design   = "design.json"
patience = 4

# The flow's routed database before the ECO is judged with -D layout=...
[vars]
layout      = "build/final/teesta_acq"
core_period = "7.30"

[files]
synth = "build/synth/teesta_acq.v"
odb   = "$layout.odb"
gds   = "$layout.gds"
