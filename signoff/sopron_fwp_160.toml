include = ["signoff/sopron_fwp_160.limits.toml"]
design = "speed160/sopron_fwp_160.json"
patience = 2

# release 1.2: the speed grade 160 part, laid out afresh from the retimed RTL
# (make speed160); -D variant=speed160 judges the flow's own result
[vars]
variant = "speed160_eco"

[files]
synth = "build/flow/results/ihp-sg13g2/sopron_fwp/speed160/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/sopron_fwp/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/sopron_fwp/$variant/6_final.gds"

# trials of the retimed RTL's clock-gate wake terms and added stages; they
# count for coverage and mutants
[[extra_bench]]
top = "gate_wake_tb"
files = ["tb/gate_wake_tb.sv"]
plusargs = ["+test=idle_frame_end", "+test=ring_gated_write", "+test=last_record"]

# faults of the 160 part

[[fault]]
name = "no_forward"
patch = "tests/faults/speed160_no_forward.patch"
fails = "bench"

[[fault]]
name = "acc_wake_registered"
patch = "tests/faults/speed160_acc_wake_registered.patch"
command = "scripts/trial_bench build/speed160/src/rtl build/fault_trials 6.25"
says = "BENCH FAIL idle_frame_end"

[[fault]]
name = "moved_pad"
build = "openroad -exit -no_init -threads 1 -python tests/faults/move_pad.py build/flow/results/ihp-sg13g2/sopron_fwp/speed160_eco/6_final.odb"
command = "scripts/pinout_compare build/flow/results/ihp-sg13g2/sopron_fwp/speed160_eco/6_final.odb doc/pinout.rst"
says = "u_pad_rst_n is at 950.000 um along the north side"
needs = ["build/flow/results/ihp-sg13g2/sopron_fwp/speed160_eco/6_final.odb"]

[[fault]]
name = "macro_lead_bound"
patch = "tests/faults/macro_lead_bound.patch"
command = "scripts/macro_offset build/flow/results/ihp-sg13g2/sopron_fwp/speed160_eco/6_final.odb build/flow/results/ihp-sg13g2/sopron_fwp/speed160_eco/6_final.spef speed160/func.sdc 300 900"
says = "macro_offset: FAIL"
needs = [
  "build/flow/results/ihp-sg13g2/sopron_fwp/speed160_eco/6_final.odb",
  "build/flow/results/ihp-sg13g2/sopron_fwp/speed160_eco/6_final.spef",
]

# The die, its pads, corners, macros and crossings are release 1.1's. Only
# the modes' constraints differ, so the die's table is repeated here with
# the constraints of the 160 part.
# modes

[[mode]]
name = "func"
sdc = ["speed160/func.sdc"]

[[mode]]
name = "shift"
sdc = ["speed160/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["speed160/capture.sdc"]

# corners, with the pad ring's views

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# board load on the output pads

[[timing.macro_pin]]
name = [
  "u_pad_ring_out/pad",
  "u_pad_rpt_clk/pad",
  "u_pad_rpt_data_0/pad",
  "u_pad_rpt_data_1/pad",
  "u_pad_rpt_data_2/pad",
  "u_pad_rpt_data_3/pad",
  "u_pad_rpt_data_4/pad",
  "u_pad_rpt_data_5/pad",
  "u_pad_rpt_data_6/pad",
  "u_pad_rpt_data_7/pad",
  "u_pad_rpt_valid/pad",
]
reason = "The 10 pF board load on every output exceeds the max_capacitance of sg13g2_IOPadOut30mA at every corner (2.63 pF slow, 4.53 pF typical, 9.69 pF fast). Its tables give the pad a slew at 10 pF of 2.44 ns rising and 2.54 ns falling at the slow corner, 1.62 and 1.67 ns at the typical corner and 1.18 and 1.22 ns at the fast corner, against the library's 1.2 ns limit, so only the fast rising edge meets it. The delay and slew tables reach 30 pF, so these pins are held to the range of their tables."

# clock domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n clears every flop asynchronously and is released in each clock branch through its own fwp_sync."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "With test_mode high rst_n drives every clear directly, past the release synchronizers, so that no synchronizer or soft reset bit can clear a flop during a shift."

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.g_channel[*].u_sample_fifo.wr_gray",
  "u_core.g_channel[*].u_sample_fifo.rd_gray",
  "u_core.g_channel[*].u_sample_fifo.wr_*[3]",
  "u_core.g_channel[*].u_sample_fifo.rd_*[3]",
  "u_core.u_report_fifo.wr_gray",
  "u_core.u_report_fifo.rd_gray",
  "u_core.u_report_fifo.wr_*[8]",
  "u_core.u_report_fifo.rd_*[8]",
]
reason = "Gray-coded FIFO pointers change one bit per write or read and pass a two-stage fwp_sync into the other side. The top Gray bit equals the top bit of the binary count, and synthesis may keep that register under either name."

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.g_channel[*].u_sample_fifo.wr_request",
  "u_core.g_channel[*].u_sample_fifo.wr_acknowledge",
  "u_core.g_channel[*].u_sample_fifo.rd_request",
  "u_core.g_channel[*].u_sample_fifo.rd_acknowledge",
  "u_core.u_report_fifo.wr_request",
  "u_core.u_report_fifo.wr_acknowledge",
  "u_core.u_report_fifo.rd_request",
  "u_core.u_report_fifo.rd_acknowledge",
]
reason = "The FIFO reset handshake runs on levels that are held until the other side has answered through its fwp_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.request_toggle", "u_core.u_ring.answer_toggle"]
reason = "A ring access and its answer are each signalled by one toggle, held for the whole access and taken through fwp_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_channel[0].u_capture.late_gray"]
reason = "LATE_STROBES is a Gray-coded counter on the capture clock, so one bit changes per count, and the register file reads it through fwp_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_registers.control[1]"]
reason = "The ADC soft reset bit is a level set and cleared over the ring, held for at least one ring frame, and reaches each adc_clk branch through fwp_sync."

[[crossing]]
scheme = "qualified"
from = ["u_core.g_channel[*].u_sample_fifo.storage"]
reason = "fwp_accumulate loads the selected word into take_data on every core_clk edge, so take_data can catch a word that is changing while the FIFO is empty (the read pointer then selects the entry that the next strobe writes) or while the ADC soft reset clears the storage. Every use of take_data is qualified by take_valid, which is registered from the synchronized pointer compare: accept, which is take_valid AND the flags, enables every change of the issue state and the macro read, and the read stage registers that take take_data or its decode on every edge (read_addr, read_half, read_first, read_sample) are used only beside read_valid, which is accept registered, and pass down the add and write stages beside add_valid and write_valid. A bit caught changing therefore reaches only registers whose value is ignored in that cycle, and take_data has a whole core_clk cycle to settle before they sample it. A word written before the write pointer that covers it passes the pointer synchronizer is stable whenever take_valid is set."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.write_flag", "u_core.u_ring.address", "u_core.u_ring.data", "u_core.u_ring.read_hold"]
reason = "The access fields of a ring request and the read data of its answer stay unchanged from before their toggle is sent until after it has been seen on the other side."

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "scan_en and test_mode are static within each mode, low in functional operation and set by the tester for each shift or capture, and every mode holds them by case analysis."

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["adc_ch0", "rpt_data"]
stage = "layout"
reason = "Scan flops, chains and lockup latches are added by the layout flow, so the netlists are compared with scan_en and test_mode held low as in functional operation. The chains take scan data in from the adc_ch0 pads, and rpt_data passes through a multiplexer on test_mode that selects the chain tails in test mode."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (sg13g2_dllrq_1) join two clock trees on a scan chain. Each is transparent while the clock of the register before it is low, so the register after it takes the bit half a cycle later whatever the skew between the trees. Their reset is tied high, and in functional operation they feed only scan inputs."

# power and static drop over the power virus window alone, which the bench
# run prints as FIGURE lines; the whole run includes its reset, the ring
# setup and the frames before the window
[power]
workload = "test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
