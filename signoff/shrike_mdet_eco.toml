# ============================================================================
# shrike_mdet_eco.toml : sign-off of the top after release 1.3's change
# ============================================================================

include = ["signoff/shrike_mdet.limits.toml", "signoff/shrike_mdet.bumps.toml"]
design  = "designs/shrike_mdet_eco.json"

# Extraction and timing at this size take longer than the default time-outs.
patience = 3

# Build folder under judgement (-D build=FOLDER for another)
[vars]
build = "build"

[files]
synth = "$build/shrike_mdet_eco/synth.v"
def   = "$build/shrike_mdet_eco/final.def"
gds   = "$build/shrike_mdet_eco/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/shrike_mdet.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shrike_mdet.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/shrike_mdet.mbist.sdc"]

# ----------------------------------------------------------------------------
# Test pins outside scan shift
# ----------------------------------------------------------------------------
# Static for the tester in functional and MBIST mode, so the outside takes
# only 50 ps of the core period.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.050]
output_ns = [0.0, 0.050]

[[timing.port]]
name      = "mbist_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.050]

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# Hardened once and placed four times, with the views of its own run.
[[macro]]
name = "mdet_part"
lef  = "$build/mdet_part/views/mdet_part.lef"
gds  = "$build/mdet_part/final.gds"
lib  = { slow = "$build/mdet_part/views/mdet_part_ss.lib", typical = "$build/mdet_part/views/mdet_part_tt.lib", fast = "$build/mdet_part/views/mdet_part_ff.lib" }

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["$build/shrike_mdet_eco/src/tests/models/fakeram_256x128.v"]

# The kit ships only an empty stub of this macro.
[[macro]]
name  = "fakeram7_64x256"
model = ["$build/shrike_mdet_eco/src/tests/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["$build/shrike_mdet_eco/src/tests/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_part*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for its scan twin and stitches sixteen chains by location, each through one chain of a partition, so each partition scan input is fed by the top's chain segment instead of a scan_in pin; with scan_en at 0 no scan input is captured; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "both resets assert asynchronously and are released through two-flop synchronizers, in scan shift on the test clock"

# Configuration toggles, status handshake and the MBIST mode pin
[[crossing]]
scheme = "reset"
from   = ["u_ring_reset_sync.stage"]
modes  = ["func", "mbist"]
reason = "the ring domain's synchronized reset tells the core side that the ring is in reset, through a two-flop reset synchronizer of the core clock"

[[crossing]]
scheme = "other"
from   = ["u_cfg_ring.ring_status*"]
to     = ["u_part*.scan_in"]
modes  = ["func", "mbist"]
reason = "the last ring flop of a scan chain feeds a partition chain; scan_en is 0 in these modes, so the scan input is not captured, and in shift both sides run on scan_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_ring.request", "u_cfg_ring.status_toggle", "u_cfg_ring.status_ack"]
reason = "request and status toggles of the ring each pass a two-flop synchronizer; the MBIST mode pin is held by case analysis in every mode, so it crosses nothing"

# Release 1.3: the error clear samples the ring's bits 9 and 16 to 19 in
# the core domain without a ring register.
[[crossing]]
scheme = "qualified"
from   = ["u_cfg_ring.ring_bits[9]", "u_cfg_ring.ring_bits[16]", "u_cfg_ring.ring_bits[17]", "u_cfg_ring.ring_bits[18]", "u_cfg_ring.ring_bits[19]"]
reason = "the core samples these ring bits only in the cycle of a take, which follows a change of the synchronized update toggle; the ring holds them from the last shift through the update edge until the next ring edge, 10 ns, and the take comes at most four core edges, 2.84 ns, after the update edge, which the testbench asserts in every run"

# Configuration and status words held while their toggle crosses
[[crossing]]
scheme = "qualified"
from   = ["u_cfg_ring.held_lms_shift", "u_cfg_ring.held_llr_shift", "u_cfg_ring.held_lms_enable", "u_cfg_ring.status_held"]
reason = "each word is held until the receiving domain takes it on a change of its synchronized toggle"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The window is the workload's full load, from its first release to its last
# acceptance, so neither the start-up nor the drain counts.
[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# Release 1.2's routed top as make rebuilds it. The change connects spare
# cells that were already placed, so cells, places, fill and the clock tree
# stay, and only the listed lower layers may carry new wire.
[frozen]
start  = "$build/shrike_mdet/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.3 is made by metal alone on release 1.2's base layers; its wires change on M1 to M5 and the vias up to V4"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 79
