include = "signoff/tte.limits.toml"
design = "design.json"

[files]
synth = "build/tte/1_synth.v"
odb = "build/tte/6_final.odb"
gds = "build/tte/6_final.gds"

# macros, with behavioural models that carry the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/tte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tte_shift.sdc"]

# Scan pins also time in func, where the chains' end flops feed core logic, so they take the
# PCIe ports' budget of 410 ps against core_clk.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# structure
[[allow]]
what = "constant_output"
names = ["tlp_out_hdr[5]", "tlp_out_hdr[6]", "tlp_out_hdr[7]", "tlp_out_hdr[8]", "tlp_out_hdr[9]",
    "tlp_out_hdr[10]", "tlp_out_hdr[11]", "tlp_out_hdr[14]", "tlp_out_hdr[15]", "tlp_out_hdr[16]",
    "tlp_out_hdr[17]", "tlp_out_hdr[24]", "tlp_out_hdr[26]", "tlp_out_hdr[28]", "tlp_out_hdr[31]",
    "tlp_out_hdr[96]", "tlp_out_hdr[97]"]
reason = "header fields that every TLP on tlp_out has at zero: Length bits 9:5 (at most 16 DW), AT, EP, TD, TH and LN, the Fmt and Type bits that only other TLP kinds set, and the reserved address bits 1:0 of a 4DW header"

[[allow]]
what = "unread_input"
names = ["tlp_in_hdr[10]", "tlp_in_hdr[11]", "tlp_in_hdr[14]", "tlp_in_hdr[15]", "tlp_in_hdr[16]",
    "tlp_in_hdr[17]", "tlp_in_hdr[96]", "tlp_in_hdr[97]"]
reason = "the engine ignores AT, EP, TD, TH and LN and the reserved address bits 1:0 of a 4DW header, and sends its own values of them"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_rx_lane[*].u_rx_lane.u_fifo.write_gray", "u_regs.cross_ack", "u_ring.cross_req"]
reason = "Gray write pointer of each receive FIFO into core_clk, and the request and acknowledge of the ring's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["g_rx_lane[*].u_rx_lane.u_fifo.words"]
reason = "core_clk reads a FIFO word only below the synchronized write pointer, so the word is stable when read"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cross_addr", "u_ring.cross_wdata", "u_ring.cross_write", "u_regs.cross_rdata"]
reason = "held for the whole handshake, and loaded only after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "rx_lane*_rst_n"]
modes = ["func"]
reason = "each reset port asserts asynchronously and is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "g_rx_reset[*].u_rx_reset_sync.stage2"]
modes = ["func"]
reason = "the core and lane reset levels reach the other domains only through two-flop synchronizers, which those domains use as synchronous resets"

# scan is added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by location after it"

# coverage exclusions, for branches that no input allowed by the specification reaches
[[coverage.exclude]]
module = "tte_ring"
text = ["end else if (!ack_sync) begin"]
reason = "cross_ack falls and clears its synchronizer about three ring cycles after cross_req drops, while the next request, also after a ring reset of any length, reaches LAUNCH four or more ring cycles later"

[[coverage.exclude]]
module = "tte_segment"
text = ["beat_index <= stage_read_enable ?"]
reason = "beat 0 of a piece is written to staging in its allocation cycle and marked written two cycles later, and the piece starts on the lanes no earlier than four cycles after allocation, so the first read of a T-PDU always finds its beat written"

[[coverage.exclude]]
module = "tte_rx_reqq"
text = ["rollback_np ?"]
reason = "a read carries no payload, so a non-posted T-PDU ends with its header beat and is never open when a marked beat cuts a T-PDU; only a far end that breaks the T-PDU format could reach the roll-back"
