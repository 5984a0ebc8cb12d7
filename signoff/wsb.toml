include = ["signoff/wsb.limits.toml", "signoff/wsb.common.toml"]

# The flow's output folder; another run's folder is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"
