include = ["signoff/tsync.limits.toml", "signoff/$variant.toml", "signoff/$variant.feed.toml"]
name = "tsync-$variant"
design = "design.json"

[vars]
variant = "base_lp"
build = "build"

[files]
synth = "$build/lp/tsync.v"                 # synthesis of the low-power copy with clock gates
def = "$build/$variant/final.def"
gds = "$build/$variant/final.gds"

# DECKS
# The GDS carries metal and front-end fill, so the kit's density rules run.
[decks]
density = true

# SRAMS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tsync.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsync.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement; the RTL ties scan_out low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["desc_data[47]"]
reason = "bit 47 of the descriptor is reserved and the interface gives it no meaning"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.stage1", "u_own_rst.stage1"]
modes = ["func"]
reason = "core_rst_n enters the core domain and the chan-domain ownership through bridges that synchronize both edges"

[[crossing]]
scheme = "reset"
from = ["chan_rst_n"]
to = ["u_chan_rst.stage1"]
modes = ["func"]
reason = "chan_rst_n enters the writer's domain through a bridge that synchronizes both edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_writer.fill_toggle_q", "u_sched.release_toggle_q"]
reason = "buffer fill and release toggles, one per buffer, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_writer.g_sidecar[*].side_tag_q", "u_writer.g_sidecar[*].side_carrier_q", "u_writer.g_sidecar[*].side_length_q", "u_writer.g_sidecar[*].side_discards_q", "u_writer.g_sidecar[*].side_global_q", "u_writer.g_sidecar[*].side_settings_q"]
reason = "sidecar registers are written before their buffer's fill toggle flips and copied into the core only in the cycle the synchronized toggle shows the flip"

# PORT BUDGETS OUTSIDE THE LOCKED ENTRIES
# The interface's budgets also hold in shift mode, where the scan chains time
# the same ports at 40 ns; scan ports get 4.2 ns of their chain's clock.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[crossing]]
scheme = "other"
from = ["core_rst_n", "chan_rst_n"]
modes = ["shift"]
reason = "in test mode the reset bridges pass the reset ports straight to the reset pins, held static while the chains shift"
