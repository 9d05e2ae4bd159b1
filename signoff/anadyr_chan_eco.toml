# Anadyr-EQ estimator partition, release 1.1: the ECO of each revision's
# released layout (lock measure), with the locked limits of release 1.0
# Its RTL, bench and cases are the patched copy that the build makes from
# eco/*.patch, and the revision file holds its layout, frozen table and goals
include = ["signoff/anadyr_chan.limits.toml", "signoff/anadyr_chan.common.toml", "signoff/anadyr_chan_eco.$revision.toml",
           "signoff/anadyr_chan_eco.$revision.frozen.toml"]
name = "anadyr_chan_eco-$revision"
design = "build/eco/designs/anadyr_chan.json"

[vars]
revision = "rev_a"

[files]
synth = "build/eco/anadyr_chan/synth/anadyr_chan.v"
