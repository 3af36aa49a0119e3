include = ["signoff/bield.limits.toml", "signoff/bield.common.toml"]
name = "bield-eco1"
design = "eco/design.json"

[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

# METAL-ONLY CHANGE
# Release 1.0's own final database (run 22) is the start: make copies it to
# build/eco1/base/ only when its SHA-256 is the one recorded in
# eco/release-1.0.sha256, so this table compares with no other. Every cell
# keeps its master and place, so the base layers, the pad ring, the pins and
# the clock tree stay. Signal routing changes on Metal1 to Metal5 and their
# vias; the supply grid on the two top metals stays as it is.
[frozen]
start = "build/eco1/base/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "ECO 1 adds LINK_MASK and the revised ID from spare cells and new metal only"

[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
