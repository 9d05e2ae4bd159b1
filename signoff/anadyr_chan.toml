# Anadyr-EQ estimator partition, implementation
# Each revision adds its own layout files, and revision B its frozen table
# and outline goal
include = ["signoff/anadyr_chan.limits.toml", "signoff/anadyr_chan.common.toml", "signoff/anadyr_chan.$revision.toml"]
name = "anadyr_chan-$revision"
design = "designs/anadyr_chan.json"

[vars]
revision = "rev_a"

[files]
synth = "build/anadyr_chan/synth/anadyr_chan.v"
