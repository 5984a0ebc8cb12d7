include = ["signoff/wsb.limits.toml", "signoff/wsb.common.toml"]

# The flow's output folder; another run's folder is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# FAULTS
# Without the direct compare of the insert on the decision edge, a descriptor between a removal
# and the next insert of its zone is admitted (interface, section Meeting points).
[[fault]]
name = "late_insert_compare"
patch = "tests/cases/late_insert_compare.patch"
fails = "bench:run/test=late_insert"

# Without the member pointers the refill finder starves a zone behind a failing lower zone of
# its group (plan, section Drain): test=order finds picks that the rule as built makes
# differently, and test=refill finds a zone that has no command.
[[fault]]
name = "finder_lowest_first"
patch = "tests/cases/finder_lowest_first.patch"
fails = "bench:run/test=order,refill"
