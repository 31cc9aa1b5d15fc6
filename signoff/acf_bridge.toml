# ==============================================================================
# acf_bridge.toml : sign-off configuration of the ACF stream bridge
# ==============================================================================

include = "signoff/acf_bridge.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/acf_bridge_func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/acf_bridge_scan.sdc"]

# ------------------------------------------------------------------------------
# Macros, with the project's own behavioural models
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sram/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sram/fakeregfile_32x46.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"

# ------------------------------------------------------------------------------
# Workload for power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_tx_n", "rst_ahb_n"]
reason = "outside reset pins, cleared asynchronously into reset_sync and released on the domain's clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx.u_rx_elastic0.read_gray", "u_rx.u_rx_elastic0.write_gray",
          "u_rx.u_rx_elastic1.read_gray", "u_rx.u_rx_elastic1.write_gray",
          "u_tx.u_tx_fifo0.read_gray", "u_tx.u_tx_fifo0.frames_written_gray", "u_tx.u_tx_fifo0.sent_gray",
          "u_tx.u_tx_fifo1.read_gray", "u_tx.u_tx_fifo1.frames_written_gray", "u_tx.u_tx_fifo1.sent_gray"]
reason = "Gray-coded FIFO pointers and frame counts, one bit changing per step; each clear to zero is made while the other side holds off behind its handshake level (transmit group specification, section 6.2; receive path specification, section 3.4). Synthesis keeps the equal top bit of each binary count under the Gray name"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx.u_rx_elastic0.flush_ack", "u_rx.u_rx_elastic0.flush_request", "u_rx.u_rx_elastic0.writer_down",
          "u_rx.u_rx_elastic1.flush_ack", "u_rx.u_rx_elastic1.flush_request", "u_rx.u_rx_elastic1.writer_down",
          "u_tx.u_tx_fifo0.close_request", "u_tx.u_tx_fifo0.read_flushed",
          "u_tx.u_tx_fifo1.close_request", "u_tx.u_tx_fifo1.read_flushed",
          "u_reg.u_reg_crossing.request", "u_reg.u_reg_crossing.acknowledge"]
reason = "flush and four-phase handshake levels, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_core.rst_out_n", "u_reset_ahb.rst_out_n", "u_reset_tx.rst_out_n"]
reason = "a domain's synchronized reset seen as a level by its peers"

[[crossing]]
scheme = "qualified"
from   = ["u_rx.u_rx_elastic0.g_entry[*].entry_word", "u_rx.u_rx_elastic1.g_entry[*].entry_word"]
reason = "receive FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_tx.u_tx_fifo0.g_entry[*].entry", "u_tx.u_tx_fifo1.g_entry[*].entry"]
reason = "transmit FIFO words, read only behind the synchronized frame count"

[[crossing]]
scheme = "qualified"
from   = ["u_reg.u_reg_crossing.core_write", "u_reg.u_reg_crossing.core_addr", "u_reg.u_reg_crossing.core_wdata",
          "u_reg.u_reg_crossing.access_error", "u_reg.u_reg_crossing.access_rdata"]
reason = "register access and response, held stable while the request or acknowledge level is high"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["msg_out_channel[3]", "msg_out_channel[4]"]
reason = "channel numbers stay below NUM_CHANNELS = 8, so the two high bits of the 5-bit tag are always 0"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] decides"

[[allow]]
what   = "unread_input"
names  = ["msg_in_keep"]
reason = "the payload length comes from the descriptor, and the interface specification leaves msg_in_keep unchecked"
