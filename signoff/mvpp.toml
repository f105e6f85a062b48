include = "signoff/mvpp.limits.toml"
name = "mvpp-$stage"
design = "design.json"
patience = 4

# CI judges the placed database with stage = "placed" and layout = "3_place".
# The name follows the stage, so that the open items of the final database
# never cover a failure in CI.
[vars]
results = "build/flow/results/asap7/mvpp/main"
stage = "final"
layout = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$layout.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func_on"
sdc = ["constraints/func_on.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/func_off.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "outside reset, released through the two-flop vclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["pm_rst_n"]
reason = "outside reset, released through the two-flop pm_clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pm_if/iso_pm"]
reason = "isolation request registered in pm_clk, level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_pm_if/domain_run_pm"]
reason = "domain reset request registered in pm_clk, level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_pm_if/clamp_enable"]
reason = "applied isolation returned to pm_clk as pm_iso_ack"

[[crossing]]
scheme = "synchroniser"
from = ["u_pm_if/region_run"]
reason = "applied domain reset returned to pm_clk as pm_sw_rst_ack"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis, so the scan ports are compared in functional mode only"

# Feed points on M9 under each bump: three points along the bump's own strap,
# 6 um apart, within the pad. Bumps stand on a 45 um grid whose centre site is
# the fence centre (198.153, 156.195). VDD and VSS alternate, and the three sites
# over the fence carry VDD_SW. The points follow the outline and grid of the
# floorplan and pdn scripts, so they move with them.
[power]
sources.VDD = [
  ["M9", 20.553, 60.195], ["M9", 20.553, 66.195], ["M9", 20.553, 72.195],
  ["M9", 20.553, 150.195], ["M9", 20.553, 156.195], ["M9", 20.553, 162.195],
  ["M9", 65.553, 15.195], ["M9", 65.553, 21.195], ["M9", 65.553, 27.195],
  ["M9", 65.553, 105.195], ["M9", 65.553, 111.195], ["M9", 65.553, 117.195],
  ["M9", 65.553, 195.195], ["M9", 65.553, 201.195], ["M9", 65.553, 207.195],
  ["M9", 110.553, 60.195], ["M9", 110.553, 66.195], ["M9", 110.553, 72.195],
  ["M9", 110.553, 150.195], ["M9", 110.553, 156.195], ["M9", 110.553, 162.195],
  ["M9", 155.553, 15.195], ["M9", 155.553, 21.195], ["M9", 155.553, 27.195],
  ["M9", 155.553, 105.195], ["M9", 155.553, 111.195], ["M9", 155.553, 117.195],
  ["M9", 155.553, 195.195], ["M9", 155.553, 201.195], ["M9", 155.553, 207.195],
  ["M9", 200.553, 60.195], ["M9", 200.553, 66.195], ["M9", 200.553, 72.195],
]
sources.VDD_SW = [
  ["M9", 200.553, 105.195], ["M9", 200.553, 111.195], ["M9", 200.553, 117.195],
  ["M9", 200.553, 150.195], ["M9", 200.553, 156.195], ["M9", 200.553, 162.195],
  ["M9", 200.553, 195.195], ["M9", 200.553, 201.195], ["M9", 200.553, 207.195],
]
sources.VSS = [
  ["M9", 15.753, 15.195], ["M9", 15.753, 21.195], ["M9", 15.753, 27.195],
  ["M9", 15.753, 105.195], ["M9", 15.753, 111.195], ["M9", 15.753, 117.195],
  ["M9", 15.753, 195.195], ["M9", 15.753, 201.195], ["M9", 15.753, 207.195],
  ["M9", 60.753, 60.195], ["M9", 60.753, 66.195], ["M9", 60.753, 72.195],
  ["M9", 60.753, 150.195], ["M9", 60.753, 156.195], ["M9", 60.753, 162.195],
  ["M9", 105.753, 15.195], ["M9", 105.753, 21.195], ["M9", 105.753, 27.195],
  ["M9", 105.753, 105.195], ["M9", 105.753, 111.195], ["M9", 105.753, 117.195],
  ["M9", 105.753, 195.195], ["M9", 105.753, 201.195], ["M9", 105.753, 207.195],
  ["M9", 150.753, 60.195], ["M9", 150.753, 66.195], ["M9", 150.753, 72.195],
  ["M9", 150.753, 150.195], ["M9", 150.753, 156.195], ["M9", 150.753, 162.195],
  ["M9", 195.753, 15.195], ["M9", 195.753, 21.195], ["M9", 195.753, 27.195],
]
