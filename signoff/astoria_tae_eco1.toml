# Release 1.2: the functional ECO in metal only on release 1.1's routed database
include = "signoff/astoria_tae.limits.toml"
name = "astoria_tae"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The base layers, the pins and the outline are release 1.1's, and so are the masks above the
# highest that the ECO's wiring needs. The clock tree is held too, but for the four spare flops
# that the ECO takes as registers, which join leaf nets of the core tree as new sinks.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_28_11", "spare_28_12", "spare_29_11", "spare_29_12"]
reason = "the four spare flops that the ECO takes as registers join the core tree and the scan chains, by design"

# modes
[[mode]]
name = "mode_a"
sdc = ["constraints/mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# shift: the tester drives and strobes every data and scan port within 4 ns of scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional modes: the tester leaves scan_in idle and does not read scan_out, so each gets 100 ps
# for the wire to the top level's test logic, on the clock of its chain's domain
[[timing.port]]
name = "scan_in*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["mode_a", "mode_b"]
output_ns = [0.0, 0.1]

# The timing-word registers sit at the east pins on an early branch of the core tree, about 60 ps
# ahead of the other port registers, so that in mode A the word leaves within the 388 ps that its
# 270 ps output delay and the uncertainty leave of the cycle (specification, insertion budget).
[[timing.offset]]
name = ["u_sequencer.timing_word*", "u_sequencer.timing_valid*"]
reason = "clocked early on their own branch for the east output budget, by design"

# The bench holds twelve runs, the most that sign-off takes, so the case of unequal antenna gains
# runs as a second bench of the same testbench.
[[extra_bench]]
top = "tb_astoria_tae"
files = ["build/eco/src/tb/tb_astoria_tae_pkg.sv", "build/eco/src/tb/tb_ring_agent.sv", "build/eco/src/tb/tb_astoria_tae.sv"]
plusargs = ["+test=unequal_gain +case=unequal_gain"]

[[macro]]
name = "fakeram_256x128"

# capture FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.write_gray*", "u_capture.read_gray*"]
reason = "Gray pointers of the capture FIFO, one bit changing a cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.dfe_request_reg*", "u_capture.dfe_hold_reg*", "u_capture.core_request_reg*", "u_capture.core_hold_reg*"]
reason = "reset request and hold levels of the capture FIFO's two sides"

[[crossing]]
scheme = "qualified"
from = ["u_capture.fifo_storage*"]
reason = "FIFO words, read by the core only after the synchronized write pointer has passed them"

# register ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle*", "u_registers.core_ack_toggle*"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.reset_local*", "u_ring_node.core_reset_ack*", "u_registers.core_reset_indication*"]
reason = "ring reset level, core reset indication and its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command*", "u_ring_node.address*", "u_ring_node.data*"]
reason = "request held by the ring node from its toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_status*", "u_registers.core_read_data*"]
reason = "response held by the core from its acknowledge until the next request"

# core clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.mux_select*"]
reason = "clock select, changed only in the cycle after a slot strobe"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_clock.high_enable_reg*", "u_core_clock.low_enable_reg*"]
reason = "each source's gate enable, which the other source waits on before it opens"

# resets
[[crossing]]
scheme = "other"
from = ["core_reset_n"]
to = ["u_core_clock.high_enable_reg*", "u_core_clock.low_enable_reg*"]
reason = "the mux's enable registers are set to the clk_hi setting at once; at the release their inputs already hold that setting, so the release cannot upset them"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "dfe_reset_n", "ring_reset_n"]
reason = "reset ports, asserted asynchronously and released through each domain's synchronizer"

# scan
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after the floorplan, and the chains are stitched after global placement"

# The block is fed over its M9 supply pins. Feed points at the chip's bumps go under sources
# once the top level places the block and its bump map exists.
[power]
mode = "mode_a"

# faults special to the block
# Faults in the RTL are planted in rtl/ and reach the ECO's sources through make eco-sources, which
# patches a copy. The ECO's own fault is release 1.1's RTL under the patched testbench.

# release 1.1's RTL: the checks of the four functional faults fail on it
[[fault]]
name = "release_1_1_rtl"
build = "make eco-sources ECO_RTL_PATCH="
fails = "bench:run/test=dfe_reset"

# core clock mux that lets runts through
[[fault]]
name = "clock_mux_overlap"
patch = "tests/faults/clock_mux_overlap.patch"
command = "make -f tests/Makefile clock_mux"
says = "CLOCK MUX FAIL"

# capture FIFO's core side holding one cycle too late for a restarted write pointer; the
# testbench alone passes on it, the pointer monitor around it does not
[[fault]]
name = "late_capture_hold"
patch = "tests/faults/late_capture_hold.patch"
command = "make eco-sources && make -f tests/Makefile gray DESIGN_JSON=eco/design.json GRAY_RUNS=dfe_reset:1"
says = "outside the receiving side's hold"

# SRAM clock gate of macro 0 passing every core edge
[[fault]]
name = "sram_gate_stuck_enable"
patch = "tests/faults/sram_gate_stuck_enable.patch"
command = "make eco-sources && make -f tests/Makefile sram_clock DESIGN_JSON=eco/design.json SRAM_CLOCK_RUNS=workload"
says = "u_capture_p0_a0_b0 clock edge with ce_in 0"

# dfe reset that never raises the dfe side's FIFO reset request
[[fault]]
name = "lost_dfe_request"
patch = "tests/faults/lost_dfe_request.patch"
command = "make eco-sources && make -f tests/Makefile gray DESIGN_JSON=eco/design.json GRAY_RUNS=dfe_reset:1"
says = "outside the receiving side's hold"

# Gray write pointer without its datapath bound, on the ECO's layout
[[fault]]
name = "unbounded_write_gray"
patch = "tests/faults/unbounded_write_gray.patch"
needs = ["build/eco/final.odb", "build/eco/final.def", "build/eco/final.spef"]
command = "make gray-report CROSSING_MODES=mode_a LAYOUT_DB=build/eco/final.odb"
says = "without a crossing bound"
