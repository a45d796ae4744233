include = "signoff/ruteng_ra.limits.toml"
design = "design.json"
patience = 4

# Layout stage that the layout-reading checks open; an unrouted one serves only while working
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power and static drop on the sustained workload in the functional mode
#
# No power.sources are listed, because the command then feeds each rail over its block pins on
# their top layer, which are exactly the sixteen M9 straps of that rail.
[power]
mode = "func"
workload = "test=workload"

# Kit macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

# The kit ships no usable model of these two
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Ports that the protocol leaves constant or unread
[[allow]]
what = "constant_output"
names = ["lnk_tx_hdr[52]", "lnk_tx_hdr[53]", "lnk_tx_hdr[54]", "lnk_tx_hdr[55]", "lnk_tx_hdr[56]", "lnk_tx_hdr[57]", "lnk_tx_hdr[58]", "lnk_tx_hdr[59]", "lnk_tx_hdr[60]", "lnk_tx_hdr[61]", "lnk_tx_hdr[62]", "lnk_tx_hdr[63]"]
reason = "header bits 63:52 are reserved and sent as 0"

[[allow]]
what = "constant_output"
names = ["lnk_tx_class[0]"]
reason = "the engine sends only REQ (0) and RSP (2) messages, so bit 0 of the class is always 0"

[[allow]]
what = "constant_output"
names = ["lnk_rx_credit[0]"]
reason = "the engine receives no REQ messages, so it never returns a REQ credit"

[[allow]]
what = "unread_input"
names = ["lnk_rx_hdr[52]", "lnk_rx_hdr[53]", "lnk_rx_hdr[54]", "lnk_rx_hdr[55]", "lnk_rx_hdr[56]", "lnk_rx_hdr[57]", "lnk_rx_hdr[58]", "lnk_rx_hdr[59]", "lnk_rx_hdr[60]", "lnk_rx_hdr[61]", "lnk_rx_hdr[62]", "lnk_rx_hdr[63]"]
reason = "header bits 63:52 are reserved and ignored on receive"

[[allow]]
what = "unread_input"
names = ["lnk_rx_hdr[51]"]
reason = "the error bit is set only in snoop responses, which the engine sends and never receives"

[[allow]]
what = "unread_input"
names = ["lnk_tx_credit[1]"]
reason = "the engine sends no SNP messages, so it needs no SNP transmit credit"

# Flush handshakes between the emulator bridge's two sides
[[crossing]]
scheme = "synchroniser"
from = ["emu_bridge.emu_flush_request_q_reg", "emu_bridge.core_flush_request_q_reg", "emu_bridge.sync_emu_flush_request.sync_q_reg", "emu_bridge.core_flush_accept_q_reg"]
reason = "level flush requests and their echoes (the core flush is echoed once the emulator side has accepted it), each held until the other side has answered, through ra_sync"

# Gray pointers of the emulator FIFOs
#
# Synthesis merges each Gray pointer's top bit with the binary pointer's top bit,
# which is the same value, so those bits go by the binary pointer's name.
[[crossing]]
scheme = "synchroniser"
from = ["emu_bridge.in_write_gray_q[*]_reg", "emu_bridge.in_read_gray_q[*]_reg", "emu_bridge.out_publish_gray_q[*]_reg", "emu_bridge.out_publish_pointer_q[3]_reg", "emu_bridge.out_read_gray_q[*]_reg", "emu_bridge.out_taken_gray_q[*]_reg", "emu_bridge.out_taken_pointer_q[3]_reg"]
reason = "Gray-coded FIFO pointers, one bit changes per transfer, through a 4-bit ra_sync"

# Stop request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["emu_bridge.stop_request_q_reg", "emu_bridge.stop_ack_q_reg"]
reason = "registered level handshake, through ra_sync"

# MResetAll owed and the request hold
[[crossing]]
scheme = "synchroniser"
from = ["model_port.reset_all_pending_reg", "emu_bridge.requests_held_q_reg"]
reason = "registered levels, each held until the other side has answered, through ra_sync"

# FIFO words of the emulator bridge
[[crossing]]
scheme = "qualified"
from = ["emu_bridge.in_word_q[*][*]_reg"]
reason = "emu_in words are read only below the synchronized write pointer, so they are stable while the model port takes them"

[[crossing]]
scheme = "qualified"
from = ["emu_bridge.out_word_q[*][*]_reg"]
reason = "emu_out words are loaded into the output register only below the synchronized publish pointer, so they are stable when read"

# Configuration request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["config.cfg_flush_request_q_reg", "config.core_flush_request_q_reg", "config.sync_cfg_flush_request.sync_q_reg", "config.sync_core_flush_request.sync_q_reg", "config.request_toggle_q_reg", "config.ack_toggle_q_reg"]
reason = "flush requests and their echoes, and the request and acknowledge toggles, through ra_sync"

[[crossing]]
scheme = "qualified"
from = ["config.request_we_q_reg", "config.request_address_q[*]_reg", "config.request_wdata_q[*]_reg"]
reason = "the request is held from its acceptance until the acknowledge, and the core acts on it only when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["config.read_hold_q[*]_reg"]
reason = "read data is held from the core's toggle until the next request, and cfg_rdata takes it only when the synchronized acknowledge toggle changes"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_emu_n", "rst_cfg_n"]
to = ["core_reset.meta_q_reg", "core_reset.sync_q_reg", "emu_reset.meta_q_reg", "emu_reset.sync_q_reg", "cfg_reset.meta_q_reg", "cfg_reset.sync_q_reg"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through ra_reset_sync in its own domain"

# Opcode bit 3 of snoop responses
[[retimed]]
registers = ["link_tx.response_header[3]", "link_tx.slot[*].header_q[3]"]
reason = "snoop responses are always loaded with opcode bit 3 set and these registers have no reset, so synthesis replaces them with a constant 1"
