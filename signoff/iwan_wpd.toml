include = ["signoff/iwan_wpd.limits.toml", "signoff/iwan_wpd.sources.toml"]
design = "design.json"

# Each timing audit query on the routed block takes about a second, and the port audit makes two for each
# of its 4,945 ports, so a whole run needs about three hours there; the default time-outs stop it at one.
patience = 12

[vars]
results = "build/flow/results/asap7/iwan_wpd/base"
power_run = "test=workload"
power_from = "busy_start_ns"
power_to = "busy_end_ns"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "tsense"
lef = "views/tsense.lef"
lib = { slow = "views/tsense_ss.lib", typical = "views/tsense_tt.lib", fast = "views/tsense_ff.lib" }
model = ["views/tsense_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Scan ports are timed in both modes against the clock of their chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clock and test inputs carry no data budget; only their driver is bound
[[timing.port]]
name = ["clk", "aclk", "sens_clk", "scan_en", "test_mode"]
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The resets get the budgets of their neighbours on the west edge, under their one-period bounds
[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["aresetn"]
modes = ["func", "shift"]
input_ns = [0.0, 0.760]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Functional ports keep their functional budgets in shift mode, where the clocks run at 5 ns
[[timing.port]]
name = ["ras_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["core*"]
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["blend_*"]
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.760]
output_ns = [0.0, 0.760]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sensor and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_thermal.u_tsense.VALID"]
stages = 3
reason = "the sensor's conversion pulse comes from its own 50 MHz clock and is synchronized in three stages on clk"

[[crossing]]
scheme = "qualified"
from = ["u_thermal.u_tsense.CODE"]
to = ["u_thermal.code_held"]
reason = "the code holds for at least 32 sensor clocks after VALID and is captured five clk cycles after the first synchronizer stage sees VALID"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_core.stage"]
modes = ["func"]
reason = "the core reset is an asynchronous pin whose assertion and release are both synchronized"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_rst_sync_axi.stage"]
modes = ["func"]
reason = "the AXI reset is an asynchronous pin whose assertion and release are both synchronized"

# The bump feed points are written by the power grid step; the committed copy must match the last layout
[[rebuilt]]
committed = "signoff/iwan_wpd.sources.toml"
built = "$results/power_sources.toml"

# Full-load power over the sustained workload's busy window. The idle ratio repeats the power check
# on the idle run (-D power_run=test=idle -D power_from=idle_start_ns -D power_to=idle_end_ns), and
# over the idle window at the end of the workload
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
