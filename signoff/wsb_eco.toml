include = ["signoff/wsb.limits.toml", "signoff/wsb.common.toml"]

# The frozen design's folder, the ECO's and the updated kit's (make kit).
[vars]
flow = "build/flow"
eco = "build/eco"
kit = "build/kit"

# The ECO changes no function, so equivalence is against the frozen synthesized netlist.
[files]
synth = "$flow/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[platform]
lef = ["$kit/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

# CORNERS
# Every corner extracts with the updated rules. Only these differ from the frozen design.
[[corner]]
name = "slow_1p08V_125C"
rcx = "$kit/rcx/IHP_rcx_patterns.rules"
[[corner]]
name = "typ_1p20V_25C"
rcx = "$kit/rcx/IHP_rcx_patterns.rules"
[[corner]]
name = "fast_1p32V_m40C"
rcx = "$kit/rcx/IHP_rcx_patterns.rules"

# FROZEN LAYOUT
# No signal is routed above Metal5, so the top layers hold only the TopMetal1 grid and the
# supply pins. The Metal5 straps share their layer with signal wires and are not held here.
[frozen]
start = "$flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the kit update is taken on the routed database with outline, pins, macros and the power grid unchanged"
