include = ["signoff/visor_eq.limits.toml", "signoff/visor_eq_bumps.toml"]
design = "designs/visor_eq.json"
# the top is 18,000 cells and eight lanes; its tools get three times their time-outs
patience = 3

[files]
synth = "build/visor_eq/1_synth.v"
odb = "build/visor_eq/6_final.odb"
gds = "build/visor_eq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/visor_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/visor_eq_shift.sdc"]

# one hardened lane, placed eight times
[[macro]]
name = "eq_lane"
lef = "build/visor_eq/lane/eq_lane.lef"
gds = "build/eq_lane/6_final.gds"
lib = { slow = "build/visor_eq/lane/eq_lane_slow.lib", typical = "build/visor_eq/lane/eq_lane_typical.lib", fast = "build/visor_eq/lane/eq_lane_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties the top's own scan_out bits low"

# Scan ports are idle in functional mode, where the chip holds scan_in still and reads no scan_out.
# They keep a quarter of the chain clock's period outside, so that the paths from the west edge to
# the far lanes stay timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch of a scan chain where it passes from the strip's clock tree to the registers above the strip, which hang on the trunk's drops; it is transparent while the clock is low and holds the last strip flop's bit for the first flop of the other branch"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words at word addresses, so the two byte-address bits are ignored, as the interface specification states"

# clock-domain crossings, as the Visor-EQ specification describes them under Clock-domain crossings and
# Resets. Each path below has set_max_delay -ignore_clock_latency of 1.176 ns
# and set_false_path -hold in the func constraints, and the shift constraints bound the synchronizer,
# FIFO and register paths in the same way.

# fifo pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray"]
to = ["u_rx_fifo.u_write_gray_sync.first_stage"]
reason = "RX FIFO write pointer in Gray code. It is an afe_rx_clk register that moves at most one step per edge, so one bit changes at a time, and it enters dsp_clk through two stages. It jumps to zero only inside a clear, and the read side stays cleared one cycle longer than the clear handshake takes through its own two stages, so the zeroed pointer has settled first."

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_gray", "u_rx_fifo.read_pointer[3]"]
to = ["u_rx_fifo.u_read_gray_sync.first_stage"]
reason = "RX FIFO read pointer in Gray code, a dsp_clk register that moves at most one step per edge, into two afe_rx_clk stages for the full flag. Synthesis merges the Gray pointer's top bit with the binary pointer's, which is the same value, so that bit leaves from read_pointer. It jumps to zero only inside a clear, and the write side stays cleared until the zeroed pointer has passed the synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["g_tx[*].u_tx_fifo.write_gray"]
to = ["g_tx[*].u_tx_fifo.u_write_gray_sync.first_stage"]
reason = "Write pointer of each port's TX FIFO in Gray code, a dsp_clk register that moves at most one step per edge, into two afe_tx_clk stages. It jumps to zero only inside the shared TX clear, and the read side stays cleared one cycle longer than the clear handshake takes through its own two stages."

[[crossing]]
scheme = "synchroniser"
from = ["g_tx[*].u_tx_fifo.read_gray", "g_tx[*].u_tx_fifo.read_pointer[4]"]
to = ["g_tx[*].u_tx_fifo.u_read_gray_sync.first_stage"]
reason = "Read pointer of each port's TX FIFO in Gray code, an afe_tx_clk register that moves at most one step per edge, into two dsp_clk stages for the full flag and the transmit credit. Synthesis merges the top bit with the binary pointer's, so that bit leaves from read_pointer. It jumps to zero only inside the TX clear, and the write side stays cleared until the zeroed pointer has passed the synchronizer."

# fifo clear handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.u_write_clear.request_held", "u_rx_fifo.u_write_clear.u_sync.data_out[0]", "u_rx_fifo.u_read_clear.request_held", "u_rx_fifo.u_read_clear.u_sync.data_out[0]"]
to = ["u_rx_fifo.u_write_clear.u_sync.first_stage", "u_rx_fifo.u_read_clear.u_sync.first_stage"]
gated_by = ["u_afe_rx_reset_sync.stages", "u_dsp_reset_sync.stages"]
reason = "Clear handshake of the RX FIFO. Each side sends its own clear request and returns the far request as its acknowledge, both single-bit levels through two stages of the other clock. The request leaves as its register ORed with the sending side's synchronized reset, which is asserted without a clock edge, so a reset reaches the other side while its own clock is stopped; the register is set by the reset before the reset is released, so the level never drops between the two. Each side uses every bit on its own or ORed into its clear and zero, so the pair is never read as one value."

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_dsp_clear.request_held", "u_tx_dsp_clear.u_sync.data_out[0]", "u_tx_afe_clear.request_held", "u_tx_afe_clear.u_sync.data_out[0]"]
to = ["u_tx_dsp_clear.u_sync.first_stage", "u_tx_afe_clear.u_sync.first_stage"]
gated_by = ["u_afe_tx_reset_sync.stages", "u_dsp_reset_sync.stages"]
reason = "Clear handshake shared by both TX FIFOs, built as the RX FIFO's. Request and returned acknowledge are single-bit levels through two stages of the other clock, the request ORed with the sending side's synchronized reset, and each side uses every bit on its own or ORed into its clear and zero."

# rx overflow
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.overflow_toggle"]
to = ["u_rx_fifo.u_overflow_sync.first_stage"]
reason = "Overflow event of the RX FIFO as a single toggle bit, through two dsp_clk stages and compared with its delayed copy. The edge that an afe_rx_rst_n causes falls inside the read side's clear, which masks it."

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bank_apb.request"]
to = ["u_bank_dsp.u_request_sync.first_stage"]
reason = "Request level of the four-phase register handshake, a register of the APB side, through two dsp_clk stages."

[[crossing]]
scheme = "synchroniser"
from = ["u_bank_dsp.acknowledge", "u_bank_dsp.blocked_held"]
to = ["u_bank_apb.u_sync.first_stage"]
gated_by = ["u_dsp_reset_sync.stages"]
reason = "Acknowledge level of the register handshake and the dsp side's blocked flag, each a register of the dsp side with its own two apb_clk stages. The blocked flag, which the dsp reset sets until the dsp side has seen the request low, leaves ORed with the synchronized dsp reset, so the APB side learns of a reset asserted while dsp_clk is stopped."

[[crossing]]
scheme = "qualified"
from = ["u_bank_apb.lane_space", "u_bank_apb.address", "u_bank_apb.write", "u_bank_apb.write_data"]
to = ["u_bank_dsp.access_lane_space", "u_bank_dsp.access_address", "u_bank_dsp.access_write", "u_bank_dsp.access_data"]
reason = "Address, direction and write data of a register access. The APB side loads them on the edge that raises the request, only once the acknowledge of the request before has been seen low, and holds them until the acknowledge of this request has been seen low. The request has no APB reset, so a request is never withdrawn before its acknowledge and the registers never change while the dsp side may copy them. The dsp side copies them on the edge at which it sees the synchronized request in IDLE, on the second dsp_clk edge after the synchronizer's first stage has taken the request."

[[crossing]]
scheme = "qualified"
from = ["u_bank_dsp.response_data", "u_bank_dsp.response_error"]
to = ["u_bank_apb.apb_prdata", "u_bank_apb.apb_pslverr"]
reason = "Answer of a register access. The dsp side loads it before it raises the acknowledge and holds it until it has seen the request drop; it has no reset, so it holds through a dsp_clk reset too, when the APB side may still see the acknowledge for two of its cycles. The APB side takes it only on the edge at which it sees the synchronized acknowledge."

# fifo storage
[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage"]
to = ["u_rx_fifo.read_data"]
reason = "RX FIFO words. The read side loads a word only once the write pointer that covers it has passed its synchronizer, two to three dsp_clk periods after the write, and the write side does not write that word again until the read pointer has come back through its own synchronizer."

[[crossing]]
scheme = "qualified"
from = ["g_tx[*].u_tx_fifo.storage"]
to = ["g_tx[*].u_tx_fifo.afe_data"]
reason = "TX FIFO words of each port. afe_data takes a word only once the write pointer that covers it has passed its synchronizer, at least two afe_tx_clk periods after the write, and midscale otherwise. The write side does not write that word again until the read pointer has come back through its own synchronizer."

# resets, in func only: in shift test_mode passes each reset pin past its synchronizer, and that mode
# only shifts the chains
# synchronized resets sent to the other side of a FIFO clear or of the register handshake
[[crossing]]
scheme = "reset"
from = ["u_afe_rx_reset_sync.stages[1]", "u_afe_tx_reset_sync.stages[1]", "u_dsp_reset_sync.stages[1]"]
to = ["u_rx_fifo.u_read_clear.u_sync.first_stage", "u_rx_fifo.u_write_clear.u_sync.first_stage", "u_tx_dsp_clear.u_sync.first_stage", "u_tx_afe_clear.u_sync.first_stage", "u_bank_apb.u_sync.first_stage"]
modes = ["func"]
reason = "A side's synchronized reset, ORed into its clear request or the bank's blocked flag, reaches the other clock only through that flag's two-stage synchronizer. It is asserted without a clock edge, so the other side learns of the reset while this side's clock is stopped, and it is released on this side's clock only after the request or blocked register has been set, so the level that crosses never drops between the two. In shift test_mode passes each reset pin past its synchronizer, and that mode only shifts the chains."

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
to = ["u_dsp_reset_sync.stages"]
modes = ["func"]
reason = "dsp_rst_n clears both stages of its synchronizer asynchronously and is released through them on dsp_clk. With test_mode at 0 the bypass mux selects the second stage, so the pin reaches nothing else."

[[crossing]]
scheme = "reset"
from = ["afe_rx_rst_n"]
to = ["u_afe_rx_reset_sync.stages"]
modes = ["func"]
reason = "afe_rx_rst_n clears both stages of its synchronizer asynchronously and is released through them on afe_rx_clk. With test_mode at 0 the bypass mux selects the second stage, so the pin reaches nothing else."

[[crossing]]
scheme = "reset"
from = ["afe_tx_rst_n"]
to = ["u_afe_tx_reset_sync.stages"]
modes = ["func"]
reason = "afe_tx_rst_n clears both stages of its synchronizer asynchronously and is released through them on afe_tx_clk. With test_mode at 0 the bypass mux selects the second stage, so the pin reaches nothing else."

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.stages"]
modes = ["func"]
reason = "apb_presetn clears both stages of its synchronizer asynchronously and is released through them on apb_clk. With test_mode at 0 the bypass mux selects the second stage, so the pin reaches nothing else."
