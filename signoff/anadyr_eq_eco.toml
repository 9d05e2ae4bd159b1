# Anadyr-EQ top level, release 1.1: the ECO of each revision's released
# layout over the ECO partition, with the locked limits of release 1.0
# Its RTL, bench and cases are the patched copy that the build makes from
# eco/*.patch. The outline and bump sites are the revision's own.
include = ["signoff/anadyr_eq.limits.toml", "signoff/anadyr_eq.common.toml", "signoff/anadyr_eq_eco.$revision.toml",
           "signoff/anadyr_eq_eco.$revision.frozen.toml",
           "signoff/anadyr_eq.$revision.power.toml"]
name = "anadyr_eq_eco-$revision"
design = "build/eco/designs/anadyr_eq.json"

[vars]
revision = "rev_a"
partition_views = "build/anadyr_chan/${revision}_eco/views"

[files]
synth = "build/eco/anadyr_eq/synth/anadyr_eq.v"
