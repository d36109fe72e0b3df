# ============================================================================
# mdet_part.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/mdet_part.limits.toml"
design  = "designs/mdet_part.json"

# Extraction and timing at this size take longer than the default time-outs.
patience = 3

# Build folder under judgement (-D build=FOLDER for another)
[vars]
build = "build"

[files]
synth = "$build/mdet_part/synth.v"
def   = "$build/mdet_part/final.def"
gds   = "$build/mdet_part/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mdet_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mdet_part.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mdet_part.mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every input comes from a register of the top in the spine, and every output
# goes to one. The top's side of such a path is clock-to-output (about 50 ps),
# up to 150 um of buffered wire along the pin edge (about 90 ps at 0.6 ps/um),
# and setup (about 20 ps). With room for the top's skew, that side gets
# 250 ps, about a third of the 709 ps period. The partition keeps the
# remaining 459 ps less uncertainty for its own side of each path.
[[timing.port]]
name      = "*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]

# Scan shift at half the test clock period, as at the top
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

# The kit ships only an empty stub of this macro.
[[macro]]
name  = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Registers that synthesis re-encodes
# ----------------------------------------------------------------------------
[[retimed]]
registers = ["u_lane0.u_rot.cut_*", "u_lane0.u_rot.q3_*"]
reason    = "synthesis rebuilds the rotation's carry-save trees, so the sum and carry halves held at each cut differ bit by bit while their sum is the RTL's; the equivalence checker proves the partition's outputs and macro pins with registers free"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches four chains by location; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The window is the workload's full load, from its first release to its last
# acceptance, so neither the start-up nor the drain counts.
[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"
