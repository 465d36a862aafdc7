include = "signoff/gypsum_qm.limits.toml"
design = "design.json"

[vars]
layout = "build/backend/final/6_final"

[files]
synth = "build/flow/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/gypsum_qm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gypsum_qm_shift.sdc"]

# Ports beyond the specification's budgets: every driver and load, the scan ports in func, and the shift mode

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["enq_*", "deq_*", "rx*_data", "rx*_valid", "tx*_data", "tx*_valid", "ring_in_*", "ring_out_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macro_models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macro_models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the ten chains are stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each released through a reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "tx_rst_n", "rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode the resets are held inactive by the tester and the chains pass through plain muxes"

[[crossing]]
scheme = "synchroniser"
from = ["u_link*.u_lane_rx.credit_gray", "u_link*.u_lane_rx.init_toggle",
        "u_link*.u_rx_fifo.read_gray", "u_link*.u_rx_fifo.write_gray",
        "u_link*.u_rx_fifo.read_request", "u_link*.u_rx_fifo.read_acknowledge",
        "u_link*.u_rx_fifo.write_request", "u_link*.u_rx_fifo.write_acknowledge",
        "u_link*.u_tx_fifo.read_gray", "u_link*.u_tx_fifo.write_gray",
        "u_link*.u_tx_fifo.read_request", "u_link*.u_tx_fifo.read_acknowledge",
        "u_link*.u_tx_fifo.write_request", "u_link*.u_tx_fifo.write_acknowledge",
        "u_ring.request_toggle", "u_ring.acknowledge_toggle"]
reason = "Gray-coded credit counts and FIFO pointers, the INIT toggle, the FIFO reset handshakes and the ring toggles cross through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_registers.die_id"]
reason = "the die id can change in both bits at once, so each bit crosses through a two-flop synchronizer and the ring node takes a new id only after two equal samples on consecutive ring edges, which a value with its bits resolved apart never gives"

[[crossing]]
scheme = "reset"
from = ["u_link*.u_lane_rx.awake[2]", "u_ring.ring_running"]
reason = "a lane's and the ring node's running flags, low while their domain is in reset, cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_link*.u_rx_fifo.g_word[*].word_data", "u_link*.u_tx_fifo.g_word[*].word_data"]
reason = "FIFO words are read only behind the synchronized write pointer, after they were written"

[[crossing]]
scheme = "qualified"
from = ["u_link*.u_lane_rx.init_die_id", "u_link*.u_lane_rx.init_epoch", "u_link*.u_lane_rx.init_ack",
        "u_link*.u_lane_rx.init_grant", "u_link*.u_lane_rx.init_phase"]
reason = "the last INIT's fields are held and read only when the synchronized toggle shows a new INIT, at least 8 core cycles apart"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frame_buffer", "u_ring.response_word", "u_ring.response_applied"]
reason = "the ring access and its response are held and read only after the request or acknowledge toggle has crossed"

[[timing.offset]]
name = ["u_link*.u_lane_rx.capture_*"]
reason = "each lane's 33 capture flops sit on a short local spine at their pins, apart from the rest of the lane clock's tree, so that the lane's data-to-clock spread at the pins stays within 60 ps; the rest of the domain is reached through the crossing FIFO"

# Planted faults
[[fault]]
patch = "tests/faults/refresh_half_rate.patch"
fails = "bench:run/test=window,seed=6"
