include = "signoff/riser_prx32_eco2.limits.toml"
design = "designs/riser_prx32_eco2.json"
patience = 3

# the patched RTL as synthesized, and the released layout as the ECO changed it
[files]
synth = "build/riser_prx32_eco2/synth/riser_prx32.v"
def = "build/riser_prx32_eco2/final/riser_prx32.def"
gds = "build/riser_prx32_eco2/final/riser_prx32.gds"

# The ECO changes the function, so the logic is not kept. Outline, pins and the
# released cells' places are.
[frozen]
start = "build/riser_prx32_eco1/final/riser_prx32.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# written by scripts/eco_changes.py --toml from the base and the ECO's final DEF
except = [
    # removed by the ECO
    "_35023_", "_35024_", "_35025_", "_35026_",
    "_35027_", "_35028_", "_35029_", "_35030_",
    "_35031_", "_35032_", "_35033_", "_35034_",
    "_35035_", "_35036_", "_35037_", "_35038_",
    "_35039_", "_35040_", "_35041_", "_35042_",
    "_35043_", "_35044_", "_35045_", "_35046_",
    "_35047_", "_35048_", "_35206_", "_35208_",
    "_35209_", "_35210_", "_35211_", "_35212_",
    "_35213_", "_35214_", "_35215_", "_35216_",
    "_35217_", "_35218_", "_35219_", "_35220_",
    "_58397_", "_58398_", "_58429_", "_58430_",
    "_58431_", "_58444_", "_58572_", "_58573_",
    "eco__31182_", "eco__31183_", "eco__31185_", "eco__31196_",
    "eco__31197_", "eco__31198_", "eco__31200_", "eco__31217_",
    "eco__31218_", "eco__31219_", "eco__31220_", "eco__31221_",
    "eco__31222_", "eco__31224_", "eco__31226_", "eco__31227_",
    "eco__31228_", "eco__31229_", "eco__31231_", "eco__31232_",
    "eco__31234_", "eco__31235_", "eco__31236_", "eco__31237_",
    "eco__31242_", "eco__31249_", "eco__31270_", "eco__31271_",
    "eco__31272_", "eco__31273_", "eco__31274_", "eco__31275_",
    "eco__31276_", "eco__31277_", "eco__31278_", "eco__31279_",
    "eco__31283_", "eco__31284_", "eco__31285_", "eco__31286_",
    "eco__31287_", "eco__31288_", "eco__31289_", "eco__31290_",
    "eco__31291_", "eco__31292_", "eco__31293_", "eco__31294_",
    "eco__31295_", "eco__31296_", "eco__31297_", "eco__31299_",
    "eco__31300_", "eco__31301_", "eco__31464_", "eco__31465_",
    "eco__31466_", "eco__31470_", "eco__31471_", "eco__33883_",
    "eco__33884_", "eco__33885_", "eco__34736_", "eco__34737_",
    "eco__34738_", "eco__34739_", "eco__34740_", "eco__34741_",
    "eco__34742_", "eco__34743_", "eco__34744_", "eco__34745_",
    "eco__34746_", "eco__34747_", "eco__34748_", "eco__34749_",
    "eco__34750_", "eco__34751_", "eco__36025_", "eco__36028_",
    "eco__36029_", "eco__36043_", "eco__36044_", "eco__36045_",
    "eco__36046_", "eco__36047_", "eco__36048_", "eco__36049_",
    "eco__36050_", "eco__36051_", "eco__36055_", "eco__36056_",
    "eco__36058_", "eco__36059_", "eco__36060_", "eco__36061_",
    "eco__36062_", "eco__36063_", "eco__36064_", "eco__36065_",
    "eco__36066_", "eco__36067_", "eco__36068_", "eco__36069_",
    "eco__36070_", "eco__36071_", "eco__36072_", "eco__36073_",
    "eco__36074_", "eco__36075_", "eco__36076_", "eco__36077_",
    "eco__36078_", "eco__36079_", "eco__36080_", "eco__36081_",
    "eco__36082_", "eco__36083_", "eco__36084_", "eco__36085_",
    "eco__36086_", "eco__36087_", "eco__36088_", "eco__36089_",
    "eco__36090_", "eco__37054_", "eco__37055_", "eco__37056_",
    "eco__37057_", "eco__37058_", "eco__37059_", "eco__37060_",
    "eco__37061_", "eco__37062_", "eco__37063_", "eco__37064_",
    "eco__37065_", "eco__37066_", "eco__37067_", "eco__37068_",
    "eco__37069_", "eco__37070_", "eco__37071_", "eco__37073_",
    "eco__37074_", "eco__37078_", "eco__37079_", "eco__37080_",
    "eco__37081_", "eco__52671_", "eco__59637_", "eco__59639_",
    "eco__59667_", "eco__59668_", "eco__59669_", "eco__59670_",
    "eco__59671_", "eco__59672_", "eco__59673_", "eco__59674_",
    "eco__59675_", "eco__59676_", "eco__59677_", "eco__59678_",
    "eco__59680_", "eco__59681_", "eco__59682_", "eco__59683_",
    "eco__59684_", "eco__59685_", "eco__59686_", "eco__59687_",
    "eco__59688_", "eco__59691_", "eco__59692_", "eco__59693_",
    "eco__59694_", "eco__59695_", "eco__59696_", "eco__59697_",
    "eco__59698_", "eco__59699_", "eco__59700_", "eco__59701_",
    "eco__59702_", "eco__59704_", "eco__59705_", "eco__59706_",
    "eco__59707_", "eco__59708_", "eco__59709_", "eco__59763_",
    "eco__59766_", "eco__59771_", "eco__59926_", "eco__59927_",
    "eco__59928_", "eco__59929_", "eco__59930_", "eco__59931_",
    "eco__59932_", "eco__59933_", "eco__59934_", "eco__59935_",
    "eco__59936_", "eco__60262_", "eco__60263_", "eco__60264_",
    "rebuffer15319", "rebuffer15320", "rebuffer15321", "rebuffer15338",
    "rebuffer15358", "rebuffer8924", "rebuffer8925", "rebuffer8926",
    "rebuffer8927", "rebuffer905", "u_host.accept_prev_q$_DFF_PP0_", "u_host.accept_q$_DFF_PP0_",
    "u_host.fabric_up_q$_DFF_PP0_", "u_host.lost_q*",
    # moved by the ECO
    "_30240_", "_30252_", "_30254_", "_30311_",
    "_30523_", "eco__31190_", "eco__31205_", "eco__33242_",
    "eco__33275_", "eco__33714_", "eco__33780_", "eco__36921_",
    "fanout10807", "load_slew11697", "load_slew8149"
]
reason = "the ECO removes the registers of the lost-word count and the logic that fed only the changed registers, and the legalizer shifted 15 cells around those that the repair upsized or added"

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

# the ECO's own bounds on what it adds and moves
[[goal]]
figure = "cells_added"
max = 1800

[[goal]]
figure = "cells_moved"
max = 40

# the outline frozen with the derivative's RTL
[[goal]]
figure = "die_width_um"
min = 1900.12
max = 1900.32

[[goal]]
figure = "die_height_um"
min = 1357.2
max = 1357.4
