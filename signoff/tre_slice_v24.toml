# Sign-off configuration of release 2.4: release 2.2's routed layout with
# the crosstalk ECO, with the same limits
include = "signoff/tre_slice.limits.toml"
name = "tre_slice-v24"
design = "mend/design.json"

# The tester gives scan_clk and tck from one source in shift, where the SDC
# times them together
related_clocks = [["scan_clk", "tck"]]

[files]
synth = "build/v22/synth/tre_slice.v"
def = "build/v24/flow/results/asap7/tre_slice/base/6_final.def"
gds = "build/v24/flow/results/asap7/tre_slice/base/6_final.gds"

# The ECO sizes cells, adds hold and repair buffers and routes one clock net
# anew, and changes no function, port or pin
[frozen]
start = "build/v22/flow/results/asap7/tre_slice/base/6_final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "release 2.2 is handed over, so the crosstalk ECO may only size cells and add buffers on its routed layout"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_v22.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_v22.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture_v22.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist_v22.sdc"]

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
reason = "BIST start, abort and TAP reset levels enter the core, and the BIST done level returns to the TAP, each through a two-flop synchronizer; start and abort leave one register and go on as a pair only once three successive samples of both agree, so that a write of both takes effect in one cycle"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass_reg", "*.u_sram.fail"]
to = ["u_tap.dr_shift"]
reason = "pass and the sticky fail bits change only with done: a run's request clears them with it and the run's end sets them with it, and a core reset clears done alone. The TAP captures them only while its synchronized done is high, two tck edges behind done, so after a run's end they have held still since before done rose. A request follows the write of MBIST_CTRL that makes it by a few core cycles, and a capture of MBIST_STATUS comes at least eleven tck edges after that write, behind an instruction scan, when the synchronized done has fallen"

# Release 2.0's gates beside every check: cell area under release 1.1's
# 9,502.1 um2, power not over its 70.15 mW, and setup at SS in func and
# bist at least 60 ps
[[goal]]
figure = "cell_area_um2"
max = 9502.0

[[goal]]
figure = "power_mw"
max = 70.15

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.060

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = 0.060

# With all 64 flows on one flow-context macro, held context writes must
# bring the testbench's stress run to the ingress rate (release 2.0 read
# 2.034 cycles a descriptor)
[[goal]]
figure = "bench_stress_cycles_per_descriptor"
max = 2.0

# Our own mutant on the TAP's asynchronous reset, which the testbench's
# stopped-tck case must catch, on release 2.2's copy of the RTL
[[fault]]
patch = "tests/faults/tap_state_sync_reset_v22.patch"
fails = "bench"
