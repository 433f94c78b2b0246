# Modes, macros, activity, scan, allowed items and crossings of keelung_bpu, shared by its configurations

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/keelung_bpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/keelung_bpu_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/keelung_bpu_bist.sdc"]

# Register-file macros, with our own model: the kit's has the wrong ports
# The kit's view is typical only; make views scales it to SS and FF as the kit's
# own cells scale (scripts/macro_views.py), and drops internal and leakage
# power, since the limits count each macro at 1.5 mW.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib = { slow = "build/views/fakeregfile_128x64_SS.lib", typical = "build/views/fakeregfile_128x64_TT.lib", fast = "build/views/fakeregfile_128x64_FF.lib" }

# Bumps: the power grid stage writes their feed points on M9, and the committed copy must match the build
[[rebuilt]]
committed = "signoff/keelung_bpu_bumps.toml"
built = "$flow/keelung_bpu_bumps.toml"

# Activity of the sustained workload over its trained window
[power]
workload = "test=workload"
from_ns = "trained_from_ns"
to_ns = "trained_to_ns"

# Scan ports and the clock gates' test enable come alive only after stitching
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis; the RTL ties scan_out low"

# Ports that the logic does not read
[[allow]]
what = "unread_input"
names = ["ex0_target[0]", "ex0_target[1]", "ex1_target[0]", "ex1_target[1]", "rt_flush_target[0]", "rt_flush_target[1]"]
reason = "instructions are four bytes, so the two low address bits are always zero"

[[allow]]
what = "unread_input"
names = ["rt_commit_tag"]
reason = "the predictor always commits its oldest entry; the tag is the core's protocol field (interface, Retire port)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain changes clock; they are transparent while their launching clock is low and only matter in shift"

# Clock-domain crossings (test and control chapter, Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["core_idle_q", "u_bist.acknowledge", "u_bist.done", "u_bist.hold", "u_mode_port.acknowledge", "u_ring.mode_request", "u_tap.bist_request"]
reason = "level request, acknowledge and status bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail"]
reason = "held from before done rises; each side loads it on its synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_ring.mode"]
reason = "held during the handshake; the core loads it on its synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous resets, each released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TRST, an asynchronous reset of the TAP's state, instruction, BIST request, tdo and done flops. trst_n rises while tms is high, so on the first tck edge the state flops stay in Test-Logic-Reset and the instruction, request and tdo flops load their reset values again, and none of them changes. done_seen is a status bit that is loaded again from its synchronizer on every tck edge and is read only in Capture-DR, several edges after the release"
