include = "signoff/kutno_edg.limits.toml"
design = "design.json"

[files]
synth = "build/kutno_edg/1_synth.v"
odb = "build/kutno_edg/6_final.odb"
gds = "build/kutno_edg/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Activity from the workload's streaming window, after the tables are loaded
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
