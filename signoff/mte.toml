# Engine top level
include = ["signoff/mte.limits.toml", "signoff/mte_power.toml"]
design = "design.json"

[files]
synth = "build/mte/synth/1_synth.v"
odb = "build/mte/final/6_final.odb"
gds = "build/mte/final/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "mte_pc"
lef = "build/mte_pc/abstract/mte_pc.lef"
gds = "build/mte_pc/final/6_final.gds"
lib = { slow = "build/mte_pc/abstract/mte_pc_slow.lib", fast = "build/mte_pc/abstract/mte_pc_fast.lib", typical = "build/mte_pc/abstract/mte_pc_typical.lib" }

# Budgets of the ports that the specification leaves to the project: the
# scan ports in the functional mode, and every port in the shift mode.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0909]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3636]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3636]

[[timing.port]]
name = "seq_phase"
modes = ["func"]
output_ns = [0.0, 0.3636]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[mode]]
name = "func"
sdc = ["constraints/mte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mte_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a two-stage synchronizer on clk_host"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "fabric reset, asserted asynchronously and released through a two-stage synchronizer on hclk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are stitched after synthesis; the RTL ties those scan_out bits low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "DLLx1 lockup latches where a chain passes from one clock tree to an earlier one"
