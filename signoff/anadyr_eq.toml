# Anadyr-EQ top level, implementation
# Each revision adds its own layout files and committed views, revision B
# its frozen table and outline goal, and a generated file the bump sites of
# its outline as the supply feed points
include = ["signoff/anadyr_eq.limits.toml", "signoff/anadyr_eq.common.toml", "signoff/anadyr_eq.$revision.toml",
           "signoff/anadyr_eq.$revision.power.toml"]
name = "anadyr_eq-$revision"
design = "designs/anadyr_eq.json"

[vars]
revision = "rev_a"
partition_views = "build/anadyr_chan/$revision/views"

[files]
synth = "build/anadyr_eq/synth/anadyr_eq.v"
