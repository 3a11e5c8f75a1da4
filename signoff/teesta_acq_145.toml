# ------------------------------------------------------------------------------
# teesta_acq_145.toml
# Sign-off configuration of the Teesta-ACQ chip at its 145 MHz grade
# ------------------------------------------------------------------------------

# The same database as the 137 MHz grade, judged at a core clock of 6.90 ns.
# The design file differs from design.json only in that clock's period.
include  = ["signoff/teesta_acq_145.limits.toml", "signoff/teesta_acq_chip.toml"]
design   = "design_145.json"
patience = 4

[vars]
layout      = "build/final/teesta_acq"
core_period = "6.90"

[files]
synth = "build/synth/teesta_acq.v"
odb   = "$layout.odb"
gds   = "$layout.gds"
