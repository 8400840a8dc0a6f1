include = "signoff/engine.limits.toml"
design = "designs/engine.json"

[files]
synth = "build/engine/synth/mig_engine.v"
def = "build/engine/final.def"
gds = "build/engine/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "mig_slice"
lef = "build/slice/views/mig_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/views/mig_slice_slow.lib", typical = "build/slice/views/mig_slice_typ.lib", fast = "build/slice/views/mig_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after a first placement"

# full-load window of the workload run: three steady angle periods
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Second bench of the top: angle count, core reset timing, event edges and axi_irq
[[extra_bench]]
top = "mig_engine_review_tb"
files = ["tests/bench/mig_engine_review_tb.sv"]
plusargs = ["+test=next_frame", "+test=clear_window", "+test=event_edge", "+test=irq_enable", "+test=reset_after_done"]

# Planted faults that the bench must catch. They run beside the mutant check
# and, unlike its draw, stay the same from one netlist to the next.
[[fault]]
patch = "tests/faults/interp_reads_first.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/turn_partner.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/link_last_unchecked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/angle_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/id_unchanged.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/angle_bit28_reads_bit27.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/angle_bit29_reads_bit28.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/angle_count_high_bit_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/angle_count_high_bit_reset_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/angle_count_high_bit_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/angle_edge_read_after_event.patch"
fails = "bench"

# The fault check's bench item runs only the design's own bench, so these
# faults are judged by the review bench's own script instead.
[[fault]]
patch = "tests/faults/count_cleared_while_waiting.patch"
command = "sh tests/bench/run.sh next_frame"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/clear_in_reset.patch"
command = "sh tests/bench/run.sh clear_window"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/edge_read_after_event.patch"
command = "sh tests/bench/run.sh event_edge"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/irq_enable_late.patch"
command = "sh tests/bench/run.sh irq_enable"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/done_lost_to_reset.patch"
command = "sh tests/bench/run.sh reset_after_done"
says = "BENCH FAIL"

[[coverage.exclude]]
module = "mig_interp"
text = ["if (!value[18] && value[17:15] != 3'b000)", "else if (value[18] && value[17:15] != 3'b111)"]
reason = "the weight is at most 65535/65536, so a + rnd((b - a) * frac, 16) lies between the two 16-bit source bins and the clamp of v never acts"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_acq_fifo.read_gray", "u_acq_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes at each step"

[[crossing]]
scheme = "synchroniser"
from = ["u_acq_fifo.core_block", "u_reset_ctrl.u_acq_sync.u_sync.stable"]
reason = "reset flags between the core and acquisition sides, held for many cycles of either clock"

[[crossing]]
scheme = "qualified"
from = ["u_acq_fifo.entries"]
reason = "FIFO words, read only at a slot that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_acq_n", "rst_axi_n"]
reason = "asynchronous reset pins, each synchronized on its own clock in assertion and release"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_acq_n", "rst_axi_n"]
reason = "test mode bypasses the reset synchronizers so that the pins control every flop during scan"

# register port
[[allow]]
what = "constant_output"
names = ["axi_bresp*", "axi_rresp*"]
reason = "every register access is answered OKAY"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "only aligned 32-bit accesses are defined, so the byte offset is not decoded"
