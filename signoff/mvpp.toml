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
# the fence centre (200.691, 160.110). VDD and VSS alternate, and the three sites
# over the fence carry VDD_SW. The points follow the outline and grid of the
# floorplan and pdn scripts, so they move with them.
[power]
sources.VDD = [
  ["M9", 23.091, 64.110], ["M9", 23.091, 70.110], ["M9", 23.091, 76.110],
  ["M9", 23.091, 154.110], ["M9", 23.091, 160.110], ["M9", 23.091, 166.110],
  ["M9", 68.091, 19.110], ["M9", 68.091, 25.110], ["M9", 68.091, 31.110],
  ["M9", 68.091, 109.110], ["M9", 68.091, 115.110], ["M9", 68.091, 121.110],
  ["M9", 68.091, 199.110], ["M9", 68.091, 205.110], ["M9", 68.091, 211.110],
  ["M9", 113.091, 64.110], ["M9", 113.091, 70.110], ["M9", 113.091, 76.110],
  ["M9", 113.091, 154.110], ["M9", 113.091, 160.110], ["M9", 113.091, 166.110],
  ["M9", 158.091, 19.110], ["M9", 158.091, 25.110], ["M9", 158.091, 31.110],
  ["M9", 158.091, 109.110], ["M9", 158.091, 115.110], ["M9", 158.091, 121.110],
  ["M9", 158.091, 199.110], ["M9", 158.091, 205.110], ["M9", 158.091, 211.110],
  ["M9", 203.091, 64.110], ["M9", 203.091, 70.110], ["M9", 203.091, 76.110],
]
sources.VDD_SW = [
  ["M9", 203.091, 109.110], ["M9", 203.091, 115.110], ["M9", 203.091, 121.110],
  ["M9", 203.091, 154.110], ["M9", 203.091, 160.110], ["M9", 203.091, 166.110],
  ["M9", 203.091, 199.110], ["M9", 203.091, 205.110], ["M9", 203.091, 211.110],
]
sources.VSS = [
  ["M9", 18.291, 19.110], ["M9", 18.291, 25.110], ["M9", 18.291, 31.110],
  ["M9", 18.291, 109.110], ["M9", 18.291, 115.110], ["M9", 18.291, 121.110],
  ["M9", 18.291, 199.110], ["M9", 18.291, 205.110], ["M9", 18.291, 211.110],
  ["M9", 63.291, 64.110], ["M9", 63.291, 70.110], ["M9", 63.291, 76.110],
  ["M9", 63.291, 154.110], ["M9", 63.291, 160.110], ["M9", 63.291, 166.110],
  ["M9", 108.291, 19.110], ["M9", 108.291, 25.110], ["M9", 108.291, 31.110],
  ["M9", 108.291, 109.110], ["M9", 108.291, 115.110], ["M9", 108.291, 121.110],
  ["M9", 108.291, 199.110], ["M9", 108.291, 205.110], ["M9", 108.291, 211.110],
  ["M9", 153.291, 64.110], ["M9", 153.291, 70.110], ["M9", 153.291, 76.110],
  ["M9", 153.291, 154.110], ["M9", 153.291, 160.110], ["M9", 153.291, 166.110],
  ["M9", 198.291, 19.110], ["M9", 198.291, 25.110], ["M9", 198.291, 31.110],
]
