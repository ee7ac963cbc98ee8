include = "signoff/astoria_tae.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
files = ["tb/tb_astoria_tae_pkg.sv", "tb/tb_ring_agent.sv", "tb/tb_astoria_tae.sv"]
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
from = ["u_capture.dfe_request_reg*", "u_capture.dfe_ack_reg*", "u_capture.core_request_reg*", "u_capture.core_ack_reg*"]
reason = "reset request and acknowledge levels of the capture FIFO's two sides"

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

# core clock mux that lets runts through
[[fault]]
name = "clock_mux_overlap"
patch = "tests/faults/clock_mux_overlap.patch"
command = "make -f tests/Makefile clock_mux"
says = "CLOCK MUX FAIL"

# capture FIFO write pointer crossing in binary
[[fault]]
name = "binary_write_pointer"
patch = "tests/faults/binary_write_pointer.patch"
build = "bash tests/faults/netlist_def.sh"
fails = "crossings:unlisted/mode_a"

# capture FIFO's core side holding one cycle too late for a restarted write pointer; the
# testbench alone passes on it, the pointer monitor around it does not
[[fault]]
name = "late_capture_hold"
patch = "tests/faults/late_capture_hold.patch"
command = "make -f tests/Makefile gray GRAY_RUNS=dfe_reset:1"
says = "outside the receiving side's hold"

# SRAM clock gate of macro 0 passing every core edge; the testbench alone passes on it, the
# SRAM clock monitor around it does not
[[fault]]
name = "sram_gate_stuck_enable"
patch = "tests/faults/sram_gate_stuck_enable.patch"
command = "make -f tests/Makefile sram_clock SRAM_CLOCK_RUNS=workload"
says = "u_capture_p0_a0_b0 clock edge with ce_in 0"

# dfe reset that never raises the dfe side's FIFO reset request (a mutant that the testbench alone
# passes); the pointer monitor around the testbench sees the restart outside the core side's hold
[[fault]]
name = "lost_dfe_request"
patch = "tests/faults/lost_dfe_request.patch"
command = "make -f tests/Makefile gray GRAY_RUNS=dfe_reset:1"
says = "outside the receiving side's hold"

# Gray write pointer without its datapath bound
[[fault]]
name = "unbounded_write_gray"
patch = "tests/faults/unbounded_write_gray.patch"
needs = ["build/flow/final.odb", "build/flow/final.spef"]
command = "make gray-report CROSSING_MODES=mode_a"
says = "without a crossing bound"

# timing-word registers off their early branch
[[fault]]
name = "late_timing_word"
patch = "tests/faults/late_timing_word.patch"
build = "make -o build/flow/4_place.odb cts repair"
needs = ["build/flow/4_place.odb", "build/flow/final.odb"]
command = "make -o build/flow/final.odb -W scripts/clock_report.tcl clock-report-route CLOCK_CORNERS=SS"
says = "clk_hi output registers, latest"

# release 1.2's capture and its PREFIX handling in the sequencer: the bench's writes between a
# symbol's settle point and its prefix end, and between its decision and its phase pass, where the
# promises of releases 1.2 and 2.0 differ, fail on it
[[fault]]
name = "release_1_2_rtl"
patch = "tests/faults/release_1_2_rtl.patch"
fails = "bench:run/test=ring_collision"

# the prefix latched at the symbol's start in place of its settle point: the writes before the
# settle point and after the phase pass, which both releases treat alike, fail on it
[[fault]]
name = "prefix_latched_at_start"
patch = "tests/faults/prefix_latched_at_start.patch"
fails = "bench:run/test=ring_collision"
