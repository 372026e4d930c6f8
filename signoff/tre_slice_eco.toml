# Sign-off configuration of release 1.1: the TAP reset ECO on the release-1.0
# routed layout, with the same limits
include = "signoff/tre_slice.limits.toml"
name = "tre_slice-eco"
design = "eco/design.json"

# The tester gives scan_clk and tck from one source in shift, where the SDC
# times them together
related_clocks = [["scan_clk", "tck"]]

[files]
synth = "build/eco/synth/tre_slice.v"
def = "build/eco/flow/results/asap7/tre_slice/base/6_final.def"
gds = "build/eco/flow/results/asap7/tre_slice/base/6_final.gds"

# The release-1.0 routed layout, which the ECO may change only in the TAP
[frozen]
start = "build/flow/results/asap7/tre_slice/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.0 is handed over, so only the TAP's changed registers and the gates of their old next-state logic may go"
except = [
  # The eleven TAP registers that now clear asynchronously. Each is
  # replaced under its RTL name by a flop with set and reset pins and a scan
  # multiplexer, since no scan flop of the kit has them.
  "u_tap.control[0]$_DFFE_PP_", "u_tap.control[1]$_DFFE_PP_",
  "u_tap.instruction[0]$_DFFE_PP_", "u_tap.instruction[1]$_DFFE_PP_",
  "u_tap.instruction[2]$_DFFE_PP_", "u_tap.instruction[3]$_DFFE_PP_",
  "u_tap.state[0]$_DFF_P_", "u_tap.state[1]$_DFF_P_",
  "u_tap.state[2]$_DFF_P_", "u_tap.state[3]$_DFF_P_",
  "u_tap.tap_reset_reg$_DFF_P_",
  # Gates of the old next-state logic of those registers, with its
  # synchronous reset, which drive nothing once the new cones are in. The
  # two repair buffers fed only that logic.
  "u_tap._194_", "u_tap._196_", "u_tap._198_", "u_tap._200_", "u_tap._208_",
  "u_tap._210_", "rebuffer6988", "u_tap._192_", "u_tap._195_", "u_tap._197_",
  "u_tap._206_", "u_tap._207_", "u_tap._191_", "u_tap._205_", "u_tap._190_",
  "u_tap._204_", "u_tap._178_", "u_tap._184_", "u_tap._187_", "u_tap._189_",
  "u_tap._177_", "u_tap._183_", "u_tap._186_", "u_tap._188_", "u_tap._151_",
  "u_tap._182_", "u_tap._185_", "u_tap._153_", "u_tap._173_", "u_tap._180_",
  "u_tap._181_", "rebuffer276", "u_tap._172_", "u_tap._179_", "u_tap._176_"
]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# SRAM macros with our own models, since the platform's OR new data into old
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells are swapped in and stitched into chains after the first global placement, which rewires scan_en and the scan ports"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain passes between the TCK and core domains"

[[allow]]
what = "latch"
names = ["u_tap.u_tdo_latch"]
reason = "tdo changes on the falling edge of tck, as 1149.1 requires, through a latch open while tck is low; a falling-edge flop there would sample scan_en half a shift cycle early"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "asynchronous resets, each asserted at once and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.control", "u_tap.tap_reset_reg", "u_mbist.done_reg"]
reason = "BIST start, abort and TAP reset levels enter the core, and the BIST done level returns to the TAP, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass_reg", "*.u_sram.fail"]
to = ["u_tap.dr_shift"]
reason = "pass and the sticky fail bits hold still after a run and the TAP captures them only once the synchronized done is high"

# Bounds of the ECO. The change itself adds 68 cells (45 gates of the new
# cones, 11 flops, 11 scan multiplexers and one scan-enable inverter) and
# removes 46 (the 11 old flops and the 35 gates of their old cones), and the
# routed repair may add some buffers on the touched nets. No unchanged cell
# may move or change size. The nets of the new cells and those that gained or
# lost a pin, about 140, are routed again.
[[goal]]
figure = "cells_added"
max = 90

[[goal]]
figure = "cells_removed"
max = 46

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 160

# Our own mutant on the new reset, which the testbench's stopped-tck case
# must catch
[[fault]]
patch = "tests/faults/tap_state_sync_reset.patch"
fails = "bench"
