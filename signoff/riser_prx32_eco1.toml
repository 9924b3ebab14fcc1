include = "signoff/riser_prx32_eco1.limits.toml"
design = "designs/riser_prx32_eco1.json"
patience = 3

# the patched RTL as synthesized, and the released layout as the ECO changed it
[files]
synth = "build/riser_prx32_eco1/synth/riser_prx32.v"
def = "build/riser_prx32_eco1/final/riser_prx32.def"
gds = "build/riser_prx32_eco1/final/riser_prx32.gds"

# The ECO changes the function, so the logic is not kept. Outline, pins and the
# released cells' places are.
[frozen]
start = "build/riser_prx32/final/riser_prx32.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    # gates of the old logic in front of the changed registers, which fed nothing else
    "_30233_", "_30234_", "_30236_", "_30247_", "_30257_", "_30258_",
    "_30259_", "_30261_", "_30267_", "_30268_", "_30269_", "_30270_",
    "_30271_", "_30273_", "_30274_", "_30275_", "_30280_", "_30281_",
    "_30282_", "_30283_", "_30284_", "_30285_", "_30286_", "_30287_",
    "_30288_", "_30289_", "_30291_", "_30292_", "_30293_", "_30294_",
    "_30295_", "_30296_", "_30297_", "_30298_", "_30299_", "_30300_",
    "_30301_", "_30302_", "_30560_", "_30592_", "_30593_", "_30594_",
    "_30595_", "_30596_", "_30597_", "_30598_", "_30599_", "_30602_",
    "_30603_", "_30604_", "_30605_", "_30606_", "_30607_", "_30608_",
    "_30609_", "_30610_", "_30611_", "_30612_", "_30613_", "_30614_",
    "_30615_", "_30616_", "_30617_", "_30681_", "_30683_", "_31797_",
    "_31798_", "_31799_", "_31800_", "_31801_", "_31802_", "_31803_",
    "_31804_", "_31805_", "_31856_", "_31857_", "_35244_", "_35456_",
    "_35457_", "_35458_", "_35459_", "_35460_", "_35461_", "_35462_",
    "_35463_", "_35464_", "_35465_", "_35466_", "_35467_", "_35468_",
    "_35469_", "_35470_", "_35471_", "_35472_", "_35473_", "_35474_",
    "_35475_", "_35476_", "_35477_", "_35478_", "_35479_", "_35480_",
    "_35481_", "_35482_", "_35483_", "_35484_", "_35485_", "_35486_",
    "_35503_", "_35504_", "_35505_", "_35506_", "_35507_", "_35508_",
    "_35509_", "_35510_", "_35511_", "_35512_", "_35513_", "_35514_",
    "_35515_", "_35516_", "_35517_", "_35518_", "_35519_", "_35520_",
    "_35521_", "_35522_", "_35523_", "_35524_", "_35525_", "_35526_",
    "_35527_", "_35528_", "_35529_", "_35530_", "_35531_", "_35532_",
    "_35533_", "_35534_", "_35535_", "_35536_", "_35537_", "_35538_",
    "_35539_", "_35540_", "_35541_", "_35542_", "_35543_", "_35544_",
    "_35545_", "_35546_", "_35547_", "_35548_", "_35549_", "_35550_",
    "_35551_", "_35552_", "_35553_", "_35554_", "_35555_", "_35556_",
    "_35557_", "_35558_", "_35559_", "_35560_", "_35561_", "_35562_",
    "_35563_", "_35564_", "_35565_", "_35566_", "_35567_", "_35568_",
    "_35569_", "_35570_", "_35571_", "_35747_", "_35748_", "_35749_",
    "_35750_", "_35751_", "_35752_", "_35754_", "_35755_", "_35756_",
    "_35757_", "_36466_", "_36467_", "_36468_", "_36470_", "_36471_",
    "_36473_", "_36474_", "_36475_", "_36476_", "_36477_", "_36478_",
    "_36479_", "_36480_", "_36481_", "_36482_", "_36483_", "_36484_",
    "_36485_", "_36486_", "_36487_", "_36488_", "_36489_", "_36490_",
    "_36491_", "_36492_", "_36493_", "_36494_", "_36495_", "_36496_",
    "_36497_", "_36498_", "_36499_", "_36500_", "_36501_", "_58385_",
    "_58386_", "_58387_", "_58388_", "_58389_", "_58390_", "_58391_",
    "_58392_", "_58393_", "_58394_", "_58395_", "_58396_", "_58399_",
    "_58400_", "_58401_", "_58402_", "_58403_", "_58404_", "_58405_",
    "_58406_", "_58407_", "_58408_", "_58409_", "_58410_", "_58411_",
    "_58412_", "_58413_", "_58414_", "_58415_", "_58416_", "_58417_",
    "_58418_", "_58419_", "_58420_", "_58421_", "_58422_", "_58423_",
    "_58424_", "_58425_", "_58426_", "_58427_", "_58428_", "_58432_",
    "_58433_", "_58434_", "_58435_", "_58436_", "_58437_", "_58438_",
    "_58439_", "_58440_", "_58443_", "_58445_", "_58446_", "_58576_",
    "_58577_", "_58578_", "_58579_", "_58580_", "_58581_", "_58582_",
    "_58583_", "_58584_", "_58603_", "fanout10869", "fanout10891", "fanout11008",
    "fanout11170", "fanout11184", "fanout11185", "fanout8540", "fanout8541", "fanout8648",
    "rebuffer2974", "rebuffer2975", "rebuffer2976", "rebuffer2977", "rebuffer2978", "rebuffer2979",
    "rebuffer3086", "rebuffer3091", "rebuffer3092", "rebuffer3094", "rebuffer3096", "rebuffer3097",
    "rebuffer3098", "rebuffer3099", "rebuffer3100", "rebuffer3101", "rebuffer6078", "rebuffer6083",
    "rebuffer6084", "rebuffer6087", "rebuffer8992", "remap9408", "remap9409", "remap9410",
    "remap9411",
    # cells that repair upsized on the new paths, shifted by the legalizer to fit
    "_30097_", "_30183_", "_30221_", "_30314_",
    "_33025_", "_34102_", "_34103_", "_34107_",
    "_34112_", "_36212_", "_36214_", "fanout10874",
    "fanout7931", "hold11450", "rebuffer4332", "rebuffer4341",
    "rebuffer5388", "rebuffer5730", "u_decoder.channel_q*", "u_lane*.u_corr.dump_slot_q*",
    "u_results.occupied_q*"
]
reason = "the ECO removes the logic that fed only the changed registers, and its repair upsized some cells on the new paths, which the legalizer then shifted to fit"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
