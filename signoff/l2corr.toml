include = ["signoff/l2corr.limits.toml", "signoff/crossings.toml", "signoff/coverage.toml", "signoff/power_sources.toml"]
design = "design.json"

# The flat netlist of about 90,000 cells needs longer than the default time-outs
patience = 4

# The layout after the post-route repair; -D results=.../base judges the
# routed database before it, and -D final=3_place the placed one with --only
[vars]
results = "build/flow/results/ihp-sg13g2/l2corr/eco"
final = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/l2corr/base/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's extra DRC rules are left out, as at a release of a design over
# 10,000 cells, because on this 3.1 by 2.2 mm die they take over an hour.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Hand-off views, committed in views/ and rebuilt by make views
[[rebuilt]]
committed = "views/l2corr.lef"
built = "build/views/l2corr.lef"

[[rebuilt]]
committed = "views/l2corr_*.lib"
built = "build/views/l2corr_*.lib"
