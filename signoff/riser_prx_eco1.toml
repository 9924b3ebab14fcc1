include = "signoff/riser_prx_eco1.limits.toml"
design = "designs/riser_prx_eco1.json"
patience = 3

[files]
# the patched RTL as synthesized, and the released layout as the ECO changed it
synth = "build/riser_prx_eco1/synth/riser_prx.v"
def = "build/riser_prx_eco1/final/riser_prx.def"
gds = "build/riser_prx_eco1/final/riser_prx.gds"

# The ECO changes the function, so the logic is not kept. Outline, pins and the
# released cells' places are.
[frozen]
start = "build/riser_prx/final/riser_prx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# written by scripts/eco_changes.py --toml from the base and the ECO's final DEF
except = [
    # removed by the ECO
    "_27682_", "_27683_", "_27684_", "_27685_",
    "_27686_", "_27687_", "_27688_", "_27689_",
    "_27690_", "_27691_", "_27692_", "_27693_",
    "_27694_", "_27695_", "_27696_", "_27697_",
    "_27698_", "_27699_", "_27700_", "_27701_",
    "_27702_", "_27703_", "_27704_", "_27705_",
    "_27706_", "_27707_", "_27877_", "_27879_",
    "_27880_", "_27881_", "_27882_", "_27883_",
    "_27884_", "_27885_", "_27886_", "_27887_",
    "_27888_", "_27889_", "_27890_", "_27891_",
    "_47771_", "_47772_", "_47773_", "rebuffer807",
    "u_host.accept_prev_q$_DFF_PP0_", "u_host.accept_q$_DFF_PP0_", "u_host.fabric_up_q$_DFF_PP0_", "u_host.lost_q*"
]
reason = "the ECO removes the registers of the lost-word count and the logic that fed only the changed registers"

# the func mode adds the bound from rst_core_n to cmd_ready
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/core_reset.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers so that the reset pins reach the flops in shift"

# scan ports, a quarter of their chain's clock period in every mode
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

# functional ports keep their functional budgets during shift
[[timing.port]]
name = "fe_sample_*"
modes = ["scan_shift"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "fe_agc_gain*"
modes = ["scan_shift"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cmd_*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[crossing]]
scheme = "synchroniser"
from = ["u_host.core_reset_ack_q", "u_host.core_reset_req_q", "u_host.fabric_reset_ack_q", "u_host.fabric_reset_req_q", "u_host.u_cmd_fifo.r_gray_q", "u_host.u_cmd_fifo.w_gray_q", "u_host.u_res_fifo.r_gray_q", "u_host.u_res_fifo.w_gray_q"]
reason = "Gray-coded FIFO pointers and the reset request and acknowledge levels, each through a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_res_fifo.g_word[*].word_q"]
to = ["u_host.res_data"]
reason = "result FIFO words are read only behind the synchronized write pointer, which passes them after they were written"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_cmd_fifo.g_word[*].word_q"]
to = ["u_decoder.command_q"]
reason = "command FIFO words are read only behind the synchronized write pointer, which passes them after they were written"

# clk_core tree, the specification's limits at the slow corner
[[goal]]
figure = "clock_skew_ns"
max = 0.6

[[goal]]
figure = "clock_latency_ns"
max = 2.7

# the outline frozen with the RTL
[[goal]]
figure = "die_width_um"
min = 1757.9
max = 1758.1

[[goal]]
figure = "die_height_um"
min = 1255.6
max = 1255.8

# the ECO's own bounds on what it adds and moves
[[goal]]
figure = "cells_added"
max = 1800

[[goal]]
figure = "cells_moved"
max = 40
