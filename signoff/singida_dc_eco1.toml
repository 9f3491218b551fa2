include = "signoff/singida_dc.limits.toml"
design = "build/singida_dc_eco1/src/design.json"
patience = 3

# RELEASE 1.1
# The branch enable, laid as a functional ECO into the routed layout of
# release 1.0. The netlist is that of the patched RTL, which equiv proves the
# layout against, and the RTL that of the patched copy.
[files]
synth = "build/singida_dc_eco1/synth/singida_dc.v"
def = "build/singida_dc_eco1/final/singida_dc.def"
gds = "build/singida_dc_eco1/final/singida_dc.gds"

# FROZEN
# Release 1.0's final layout is the start. Ports, pin shapes and order, the
# outline and the place of every cell of release 1.0 are kept. The cells that
# the patch removes are listed, as scripts/eco_except.py writes them from the
# patch of make eco1.
[frozen]
start = "build/singida_dc/final/singida_dc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the cells removed are those of the cones that the change replaces, which nothing reads after the patch"
except = [
    "_28807_", "_28808_", "_28809_", "_28810_", "_28811_", "_28812_",
    "_28815_", "_28816_", "_28817_", "_28818_", "_28819_", "_28821_",
    "_28822_", "_28823_", "_28825_", "_28826_", "_28827_", "_28828_",
    "_29202_", "_29204_", "_29205_", "_29206_", "_29863_", "_29889_",
    "_30397_", "_30417_", "_30418_", "_30419_", "_30473_", "_30476_",
    "_30477_", "_30480_", "_30481_", "_30482_", "_30483_", "_30484_",
    "_30513_", "_30514_", "_30515_", "_30516_", "_30577_", "_30580_",
    "_30581_", "_30582_", "_30583_", "_30584_", "_30585_", "_30586_",
    "_30587_", "_30588_", "_30589_", "_30590_", "_30608_", "_30621_",
    "_30692_", "_32798_", "_35392_", "_35741_", "_35742_", "_35743_",
    "_35745_", "_35746_", "_37063_", "_37064_", "_39715_", "_39954_",
    "_39955_", "_41905_", "_41906_", "_41907_", "_41908_", "_41909_",
    "_42305_", "_42306_", "_42307_", "_42308_", "_42309_", "_42812_",
    "_42813_", "_42814_", "_43805_", "_43834_", "_43835_", "_44384_",
    "_44630_", "_44650_", "_45865_", "_45867_", "_45868_", "_45873_",
    "_45874_", "_45875_", "_45878_", "_45879_", "_45880_", "_45881_",
    "_45882_", "_45885_", "_45888_", "_45889_", "_45892_", "_45893_",
    "_45894_", "_45895_", "_45898_", "_45899_", "_45900_", "_45901_",
    "_45902_", "_45903_", "_45904_", "_45905_", "_45906_", "_45907_",
    "_45908_", "_45909_", "_45910_", "_45912_", "_45913_", "_45914_",
    "_45915_", "_45916_", "_45917_", "_45918_", "_45919_", "_45920_",
    "_45921_", "_45922_", "_45923_", "_45924_", "_45925_", "_45926_",
    "_45928_", "_45930_", "_45932_", "_45933_", "_45934_", "_45935_",
    "_45936_", "_45938_", "_45941_", "_45942_", "_45943_", "_45944_",
    "_45945_", "_45946_", "_45947_", "_45949_", "_45950_", "_45951_",
    "_45952_", "_45953_", "_45955_", "_45956_", "_45957_", "_45958_",
    "_45959_", "_45960_", "_45961_", "_45962_", "_45963_", "_45964_",
    "_45965_", "_45966_", "_45967_", "_45968_", "_45969_", "_45970_",
    "_45971_", "_45972_", "_45973_", "_45974_", "_45975_", "_45976_",
    "_45977_", "_45978_", "_45979_", "_45980_", "_45981_", "_45982_",
    "_45983_", "_45984_", "_45985_", "_45986_", "_45987_", "_45988_",
    "_45989_", "_45990_", "_45991_", "_45992_", "_45993_", "_45994_",
    "_45996_", "_45997_", "_45999_", "_46000_", "_46001_", "_46003_",
    "_46004_", "_46005_", "_46007_", "_46008_", "_46012_", "_46015_",
    "_46021_", "_46025_", "_46026_", "_46027_", "_46028_", "_46029_",
    "_46030_", "_46031_", "_46032_", "_46033_", "_46034_", "_46035_",
    "_46036_", "_46037_", "_46039_", "_46042_", "_46043_", "_46044_",
    "_46045_", "_46046_", "_46047_", "_46048_", "_46049_", "_46050_",
    "_46051_", "_46052_", "_46053_", "_46054_", "_46055_", "_46056_",
    "_46057_", "_46058_", "_46059_", "_46060_", "_46061_", "_46062_",
    "_46063_", "_46064_", "_46065_", "_46066_", "_46067_", "_46068_",
    "_46069_", "_46070_", "_46071_", "_46072_", "_46073_", "_46074_",
    "_46075_", "_46076_", "_46077_", "_46078_", "_46079_", "_46080_",
    "_46081_", "_46082_", "_46083_", "_46084_", "_46085_", "_46086_",
    "_46087_", "_46088_", "_46089_", "_46090_", "_46091_", "_46092_",
    "_46093_", "_46094_", "_46095_", "_46096_", "_46097_", "_46098_",
    "_46099_", "_46100_", "_46101_", "_46102_", "_46103_", "_46104_",
    "_46105_", "_46106_", "_46107_", "_46108_", "_46109_", "_46110_",
    "_46111_", "_46112_", "_46115_", "_46116_", "_46117_", "_46118_",
    "_46119_", "_46120_", "_46121_", "_46122_", "_46124_", "_46125_",
    "_46126_", "_46127_", "_46128_", "_46129_", "_46130_", "_46134_",
    "_46135_", "_46138_", "_46143_", "_46146_", "_46147_", "_46148_",
    "_46149_", "_46150_", "_46152_", "_46155_", "_46156_", "_46157_",
    "_46158_", "_46159_", "_46160_", "_46161_", "_46162_", "_46163_",
    "_46164_", "_46166_", "_46167_", "_46168_", "_46169_", "_46170_",
    "_46171_", "_46172_", "_46173_", "_46174_", "_46175_", "_46176_",
    "_46177_", "_46178_", "_46179_", "_46180_", "_46181_", "_46182_",
    "_46183_", "_46184_", "_46185_", "_46186_", "_46187_", "_46189_",
    "_46190_", "_46192_", "_46193_", "_46194_", "_46195_", "_46196_",
    "_46197_", "_46198_", "_46199_", "_46200_", "_46201_", "_46202_",
    "_46204_", "_46205_", "_46206_", "_46207_", "_46208_", "_46209_",
    "_46210_", "_46211_", "_46212_", "_46213_", "_46214_", "_46215_",
    "_46216_", "_46217_", "_46218_", "_46219_", "_46220_", "_46221_",
    "_46222_", "_46223_", "_46224_", "_46225_", "_46226_", "_46227_",
    "_46228_", "_46229_", "_46230_", "_46231_", "_46232_", "_46233_",
    "_46234_", "_46235_", "_46236_", "_46237_", "_46238_", "_46239_",
    "_46240_", "_46241_", "_46242_", "_46243_", "_46244_", "_46245_",
    "_46246_", "_46247_", "_46250_", "_46254_", "_46255_", "_46257_",
    "_46259_", "_46260_", "_46261_", "_46262_", "_46265_", "_46267_",
    "_46270_", "_46271_", "_46272_", "_46273_", "_46274_", "_46275_",
    "_46276_", "_46277_", "_46280_", "_46281_", "_46282_", "_46287_",
    "_46288_", "_46289_", "_46290_", "_46291_", "_46292_", "_46293_",
    "_46294_", "_46295_", "_46296_", "_46297_", "_46298_", "_46299_",
    "_46300_", "_46301_", "_46302_", "_46303_", "_46304_", "_46305_",
    "_46306_", "_46307_", "_46310_", "_46312_", "_46315_", "_46316_",
    "_46317_", "_46318_", "_46320_", "_46321_", "_46322_", "_46323_",
    "_46324_", "_46325_", "_46326_", "_46327_", "_46328_", "_46329_",
    "_46330_", "_46331_", "_46332_", "_46334_", "_46335_", "_46336_",
    "_46337_", "_46338_", "_46339_", "_46340_", "_46341_", "_46342_",
    "_46343_", "_46344_", "_46345_", "_46346_", "_46347_", "_46348_",
    "_46349_", "_46350_", "_46351_", "_46352_", "_46353_", "_46354_",
    "_46355_", "_46356_", "_46357_", "_46358_", "_46359_", "_46360_",
    "_46361_", "_46362_", "_46363_", "_46364_", "_46365_", "_46366_",
    "_46367_", "_46368_", "_46369_", "_46370_", "_46371_", "_46372_",
    "_46373_", "_46384_", "_46385_", "_46386_", "_46391_", "_46392_",
    "_46395_", "_46396_", "_46398_", "_46400_", "_46402_", "_46404_",
    "_46406_", "_46409_", "_46411_", "_46414_", "_46416_", "_46417_",
    "_46418_", "_46422_", "_46423_", "_46424_", "_46425_", "_46426_",
    "_46427_", "_46428_", "_46429_", "_46490_", "_46491_", "_46492_",
    "_46493_", "_46494_", "_46497_", "_46499_", "_46501_", "_46503_",
    "_46505_", "_46507_", "_46509_", "_46512_", "_46514_", "_46516_",
    "_46517_", "_46518_", "_46519_", "_46520_", "_46521_", "_46522_",
    "_46523_", "_46524_", "_46525_", "_46526_", "_46527_", "_46528_",
    "_46529_", "_46530_", "_46531_", "_46532_", "_46533_", "_46534_",
    "_46535_", "_46536_", "_46537_", "_46538_", "_46539_", "_46540_",
    "_46541_", "_46542_", "_46543_", "_46544_", "_46545_", "_46546_",
    "_46547_", "_46548_", "_46549_", "_46550_", "_46551_", "_46552_",
    "_46553_", "_46554_", "_46555_", "_46556_", "_46557_", "_46558_",
    "_46559_", "_46560_", "_46561_", "_46562_", "_46563_", "_46564_",
    "_46569_", "_46570_", "_46571_", "_46575_", "_46577_", "_46579_",
    "_46581_", "_46583_", "_46586_", "_46588_", "_46590_", "_46593_",
    "_46594_", "_46595_", "_46598_", "_46630_", "_46632_", "_46633_",
    "_46635_", "_46637_", "_46639_", "_46641_", "_46642_", "_46644_",
    "_46646_", "_46648_", "_46650_", "_46652_", "_46654_", "_46655_",
    "_46656_", "_46663_", "_46665_", "_46667_", "_46670_", "_46672_",
    "_46674_", "_46676_", "_46678_", "_46679_", "_46681_", "_46684_",
    "_46686_", "_46687_", "_46688_", "_46689_", "_46690_", "_46706_",
    "_46709_", "_46711_", "_46714_", "_46716_", "_46718_", "_46720_",
    "_46721_", "_46723_", "_46725_", "_46727_", "_46730_", "_46731_",
    "_46732_", "_46733_", "_46747_", "_46748_", "_46749_", "_46750_",
    "_46751_", "_46753_", "_46756_", "_46758_", "_46760_", "_46762_",
    "_46764_", "_46766_", "_46768_", "_46770_", "_46771_", "_46772_",
    "_46773_", "_46774_", "_46795_", "_46796_", "_46797_", "_46799_",
    "_46801_", "_46804_", "_46806_", "_46808_", "_46811_", "_46813_",
    "_46815_", "_46819_", "_46820_", "_46821_", "_46822_", "_46823_",
    "_46824_", "_46825_", "_46826_", "_46827_", "_46828_", "_46830_",
    "_46831_", "_46832_", "_46836_", "_46837_", "_46839_", "_46840_",
    "_46844_", "_46845_", "_46852_", "_46853_", "_46857_", "_46858_",
    "_46859_", "_46860_", "_46861_", "_46862_", "_46871_", "_46873_",
    "_46874_", "_46875_", "_46876_", "_46879_", "_46880_", "_46882_",
    "_46883_", "_46887_", "_46888_", "_46890_", "_46891_", "_46895_",
    "_46896_", "_46898_", "_46899_", "_46900_", "_46901_", "_46902_",
    "_46903_", "_46904_", "_46905_", "_46906_", "_46907_", "_46908_",
    "_47739_", "_47740_", "_47741_", "_47742_", "_47743_", "_47744_",
    "_53151_", "_53274_", "_53275_", "_53276_", "_53277_", "_53278_",
    "_53279_", "_53281_", "_53282_", "_53283_", "_53284_", "_53285_",
    "_53288_", "_53289_", "_53290_", "_53292_", "_53293_", "_53294_",
    "_53295_", "_53296_", "_53297_", "_53300_", "_53301_", "_53302_",
    "_53303_", "_53304_", "_53305_", "_53306_", "_53315_", "_53316_",
    "_53320_", "_53321_", "_53322_", "_53323_", "_53324_", "_53325_",
    "_53326_", "_53327_", "_53330_", "_53331_", "_53334_", "_53335_",
    "_53456_", "_53462_", "_53463_", "_53518_", "_53522_", "_53528_",
    "_53531_", "_53535_", "_53539_", "_53540_", "_53541_", "_53655_",
    "_53656_", "_53657_", "_53658_", "_53659_", "_53660_", "_53661_",
    "_53662_", "_53663_", "_53664_", "_53665_", "_53666_", "_53667_",
    "_53692_", "_53693_", "_53694_", "_53695_", "_53696_", "_53697_",
    "_53698_", "_53699_", "_53700_", "_53701_", "_53719_", "_53720_",
    "_53721_", "_53722_", "_53723_", "_53724_", "_53860_", "_53863_",
    "_53864_", "_53865_", "_53866_", "_53867_", "_53868_", "_53870_",
    "_53871_", "_54072_", "_54073_", "_54074_", "_54075_", "_54076_",
    "_54077_", "_54078_", "_54079_", "_54080_", "_54081_", "_54082_",
    "_54083_", "_54084_", "_54085_", "_54086_", "_54087_", "_54088_",
    "_54089_", "_54090_", "_54091_", "_54092_", "_54093_", "_54094_",
    "_54095_", "_54096_", "_54097_", "_54098_", "_54099_", "_54100_",
    "_54101_", "_54102_", "_54103_", "_54104_", "_54105_", "_54106_",
    "_54107_", "_54108_", "_54109_", "_54110_", "_54115_", "_54116_",
    "_54117_", "_54123_", "_54125_", "_54126_", "_54127_", "_54161_",
    "_54201_", "_54203_", "_54204_", "_55201_", "_55202_", "_55203_",
    "_55204_", "_55206_", "_55209_", "_55210_", "_55860_", "_55861_",
    "_55862_", "_55864_", "_55865_", "_55866_", "_55867_", "_55868_",
    "_55869_", "_55870_", "_55871_", "_55872_", "_55873_", "_55874_",
    "_55875_", "_55876_", "_55877_", "_55878_", "_55879_", "_55880_",
    "_55881_", "_55882_", "_55883_", "_55884_", "_55885_", "_55886_",
    "_55887_", "_55888_", "_55890_", "_55891_", "fanout11435", "fanout11581",
    "fanout8648", "hold11686", "hold11826", "hold11843", "hold11844", "hold11952",
    "hold11954", "hold12024", "hold12124", "hold12317", "hold12318", "hold12344",
    "load_slew7713", "load_slew7743", "load_slew7744", "rebuffer10188", "rebuffer10869", "rebuffer10870",
    "rebuffer10879", "rebuffer10880", "rebuffer10899", "rebuffer2385", "rebuffer2400", "rebuffer2404",
    "rebuffer2417", "rebuffer2422", "rebuffer2423", "rebuffer2425", "rebuffer2427", "rebuffer2544",
    "rebuffer2545", "rebuffer2546", "rebuffer2548", "rebuffer2549", "rebuffer2550", "rebuffer2551",
    "rebuffer2552", "rebuffer2553", "rebuffer2555", "rebuffer2556", "rebuffer2557", "rebuffer2559",
    "rebuffer2560", "rebuffer2561", "rebuffer2562", "rebuffer2563", "rebuffer2564", "rebuffer2565",
    "rebuffer2566", "rebuffer2567", "rebuffer2568", "rebuffer2569", "rebuffer2846", "rebuffer4264",
    "rebuffer4759", "rebuffer4760", "rebuffer4881", "rebuffer4890", "rebuffer4892", "rebuffer4893",
    "rebuffer4894", "rebuffer4942", "rebuffer4943", "rebuffer4944", "rebuffer4945", "rebuffer4962",
    "rebuffer4970", "rebuffer5013", "rebuffer5130", "rebuffer5131", "rebuffer5132", "rebuffer5133",
    "rebuffer5134", "rebuffer5135", "rebuffer5161", "rebuffer5162", "rebuffer5163", "rebuffer5164",
    "rebuffer5165", "rebuffer5166", "rebuffer5195", "rebuffer5196", "rebuffer5201", "rebuffer5202",
    "rebuffer5203", "rebuffer5204", "rebuffer5205", "rebuffer5206", "rebuffer5222", "rebuffer5223",
    "rebuffer5234", "rebuffer5249", "rebuffer5416", "rebuffer5541", "rebuffer5555", "rebuffer6498",
    "rebuffer6521", "rebuffer6522", "rebuffer6939", "rebuffer6971", "rebuffer7049", "rebuffer7071",
    "rebuffer7072", "rebuffer7108", "rebuffer7109", "rebuffer7227", "rebuffer7230", "rebuffer7231",
    "rebuffer7315", "rebuffer9787", "rebuffer9794", "rebuffer9803", "rebuffer9808", "rebuffer9809",
    "rebuffer9819", "rebuffer9820", "rebuffer9902", "rebuffer9908", "rebuffer9910", "rebuffer9956",
    "remap10248", "remap10249", "remap10266", "remap10298", "remap10322", "remap10355",
    "remap10356", "remap10365", "remap10368", "remap10369", "remap10413", "remap10414",
    "remap10481", "remap10482", "remap10483", "remap10501", "remap10528", "remap10529",
    "remap10530", "remap10531", "remap10764",
]

# TARGETS OF THE ECO
# From the plan (Release 1.1 layout). No cell of release 1.0 moves, and the
# cells added and the nets routed again stay within 10% of a trial run of the
# ECO on the same database, made before the sign-off run.
[[goal]]
figure = "cells_added"
max = 3600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7700

# MODES
[[mode]]
name = "func"
sdc = ["constraints/singida_dc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/singida_dc_shift.sdc"]

# PORT DRIVERS AND LOADS
# The specification gives no drivers or loads, so the block is timed with a
# medium buffer on every input, a strong one on the clocks, and 10 fF on
# every output, the load of an abutting block's input register and its wire.
[[timing.port]]
name = ["clk_core", "bclk*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift at 25 MHz: a quarter of the period on each side of a chain.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_256x32_model.sv"]

# DECKS
[decks]
extra_rules = false

# SCAN
# Scan flops, lockup latches and the chain wiring come from the layout flow.
# The RTL declares the scan ports, with scan_out tied low until stitching.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chain wiring are added by the layout flow; the functional mode holds scan_en and test_mode at 0"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that hand a scan chain from one clock tree to the next"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are word addressed and no writable field lies above bit 13, so the byte address bits, the upper data bits and their strobes are not read"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reader*.read_pointer_gray", "u_writer*.overflow_toggle", "u_writer*.write_pointer_gray"]
reason = "Gray-coded pointers and the overflow toggle, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_b*_n"]
to = ["u_writer_reset*.stage*", "u_reader*.u_branch_reset_sync.stage*"]
modes = ["func"]
reason = "asynchronous branch reset, released through the writer's synchronizer and seen by the core through its own"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage*", "u_pointer_reset*.stage*", "u_writer_reset*.stage*"]
modes = ["func"]
reason = "asynchronous block reset, released through a synchronizer in each domain"

# SCAN CAPTURE
# Capture is a test mode of its own (test_mode 1, scan_en 0, clk_scan on every
# tree), in which hold on the crossings is timed.
[[mode]]
name = "capture"
sdc = ["constraints/singida_dc_capture.sdc"]

[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["b*_i", "b*_q", "b*_sof", "b*_tag", "b*_valid", "s_axi_*", "rst_n", "rst_b*_n"]
reason = "in scan capture the tester sets every functional input and reset before the capture pulse and holds it through the pulse"
