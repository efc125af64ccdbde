include = "signoff/pavia_efe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# POWER
# The chip grid joins the block's M9 straps at the connection points of the integration notes, 43.2 um apart
# in each direction for each rail, not over the whole length of every strap.
[power]
sources.VDD = [
  ["M9", 10.76, 14.4], ["M9", 10.76, 57.6], ["M9", 10.76, 100.8],
  ["M9", 53.96, 14.4], ["M9", 53.96, 57.6], ["M9", 53.96, 100.8],
  ["M9", 97.16, 14.4], ["M9", 97.16, 57.6], ["M9", 97.16, 100.8],
  ["M9", 140.36, 14.4], ["M9", 140.36, 57.6], ["M9", 140.36, 100.8],
  ["M9", 183.56, 14.4], ["M9", 183.56, 57.6], ["M9", 183.56, 100.8],
]
sources.VSS = [
  ["M9", 29.16, 14.4], ["M9", 29.16, 57.6], ["M9", 29.16, 100.8],
  ["M9", 72.36, 14.4], ["M9", 72.36, 57.6], ["M9", 72.36, 100.8],
  ["M9", 115.56, 14.4], ["M9", 115.56, 57.6], ["M9", 115.56, 100.8],
  ["M9", 158.76, 14.4], ["M9", 158.76, 57.6], ["M9", 158.76, 100.8],
  ["M9", 201.96, 14.4], ["M9", 201.96, 57.6], ["M9", 201.96, 100.8],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; functional mode holds scan_en and scan_mode at 0"

# SCAN PORTS IN FUNCTIONAL MODE
# The specification gives scan ports 40% of the shift period outside. In functional mode the same share of the
# chain's clock period is kept, so that scan_in and scan_out stay constrained while they carry nothing.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at aligned addresses, so the interface ignores the two byte address bits"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
to = ["u_rst_core.release_q", "u_rst_core_in_apb.release_q", "u_rst_apb.release_q", "u_rst_apb_in_core.release_q"]
reason = "both resets are asynchronous pins, each released into both domains through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_snapshot.request_q", "u_cdc_snapshot.acknowledge_q", "u_cdc_clear.request_q", "u_cdc_clear.acknowledge_q",
        "u_cdc_reset.request_q", "u_cdc_reset.acknowledge_q"]
gated_by = ["u_cdc_reset.request_q", "u_cdc_reset.u_request_sync.sync_out", "u_cdc_reset.u_acknowledge_sync.sync_out"]
reason = "request and acknowledge levels of the SNAPSHOT, CLEAR and reset handshakes, each held until the other side answers; the reset handshake clears the stages while it holds the crossing ends"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.run"]
gated_by = ["u_cdc_reset.request_q", "u_cdc_reset.u_request_sync.sync_out", "u_cdc_reset.u_acknowledge_sync.sync_out"]
reason = "CTRL.RUN is a level that software holds for the length of a run; the reset handshake clears the stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.status_busy", "u_seq.status_done", "u_seq.status_load_open"]
reason = "each flag is a level from its own flop and crosses through its own two-flop synchronizer, so BUSY and DONE can disagree for one read as a FRAME_LIMIT run ends, which the interface states; software waits on DONE"

[[crossing]]
scheme = "qualified"
from = ["u_failure.snap_frames", "u_failure.snap_failures", "u_failure.snap_bit_errors", "u_failure.snap_acc",
        "u_failure.snap_load_words"]
to = ["u_regs.u_cdc_read.data_out"]
reason = "snapshot words change only when a SNAPSHOT executes, while SNAP_PENDING turns their read select off until the synchronized acknowledge, and at a core reset only once the reset handshake holds the APB ends, while CORE_RESET turns it off"

[[crossing]]
scheme = "qualified"
from = ["u_regs.iter_limit", "u_regs.frame_limit", "u_regs.set_first", "u_regs.set_last", "u_regs.frames_per_set",
        "u_regs.seed", "u_regs.channel_offset", "u_regs.channel_scale", "u_regs.bias_mean", "u_regs.weight_slope",
        "u_regs.weight_bias", "u_regs.record_all"]
to = ["u_cdc_config.data_out"]
reason = "configuration registers are refused writes while RUN or BUSY is set, and the core copies them on the synchronized RUN request"
