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
    "_26847_", "_26848_", "_26849_", "_26853_",
    "_26855_", "_26857_", "_26860_", "_26861_",
    "_26862_", "_26863_", "_26864_", "_26865_",
    "_26866_", "_26869_", "_26870_", "_26871_",
    "_26872_", "_26874_", "_26875_", "_26876_",
    "_26877_", "_27682_", "_27683_", "_27684_",
    "_27685_", "_27686_", "_27687_", "_27688_",
    "_27689_", "_27690_", "_27691_", "_27692_",
    "_27693_", "_27694_", "_27695_", "_27696_",
    "_27697_", "_27698_", "_27699_", "_27700_",
    "_27701_", "_27702_", "_27703_", "_27704_",
    "_27705_", "_27706_", "_27707_", "_27877_",
    "_27879_", "_27880_", "_27881_", "_27882_",
    "_27883_", "_27884_", "_27885_", "_27886_",
    "_27887_", "_27888_", "_27889_", "_27890_",
    "_27891_", "_28276_", "_28277_", "_28278_",
    "_28281_", "_28287_", "_28294_", "_28297_",
    "_28298_", "_28301_", "_28302_", "_28303_",
    "_28309_", "_28310_", "_28313_", "_28324_",
    "_28325_", "_28326_", "_28404_", "_28427_",
    "_28433_", "_28434_", "_28435_", "_28437_",
    "_28438_", "_28440_", "_28441_", "_28442_",
    "_28443_", "_28444_", "_28445_", "_28935_",
    "_28936_", "_28937_", "_28939_", "_28947_",
    "_28948_", "_28949_", "_28950_", "_28951_",
    "_28952_", "_28953_", "_28954_", "_28956_",
    "_28957_", "_28958_", "_28961_", "_28962_",
    "_28964_", "_28965_", "_28967_", "_28968_",
    "_28969_", "_28970_", "_28971_", "_28972_",
    "_28974_", "_28976_", "_28977_", "_28978_",
    "_28980_", "_28981_", "_28982_", "_28983_",
    "_28984_", "_28985_", "_28986_", "_28988_",
    "_28989_", "_28990_", "_28991_", "_28992_",
    "_28993_", "_28994_", "_28995_", "_29001_",
    "_29004_", "_29005_", "_29007_", "_29008_",
    "_29012_", "_29013_", "_29015_", "_29016_",
    "_29017_", "_29018_", "_29019_", "_29020_",
    "_29021_", "_29022_", "_29026_", "_29027_",
    "_29032_", "_29033_", "_29034_", "_29036_",
    "_29037_", "_29038_", "_29039_", "_29041_",
    "_29042_", "_29043_", "_29044_", "_29045_",
    "_29046_", "_29047_", "_29048_", "_29049_",
    "_29050_", "_29051_", "_29052_", "_29053_",
    "_29054_", "_29055_", "_29072_", "_29073_",
    "_29085_", "_29087_", "_29089_", "_29090_",
    "_29091_", "_29092_", "_29110_", "_29111_",
    "_29125_", "_29126_", "_29127_", "_29128_",
    "_29129_", "_29136_", "_29137_", "_29138_",
    "_29139_", "_29140_", "_29146_", "_29147_",
    "_29148_", "_29149_", "_29150_", "_29166_",
    "_29167_", "_29168_", "_29169_", "_29170_",
    "_29172_", "_29184_", "_29185_", "_29189_",
    "_29191_", "_29192_", "_29193_", "_29194_",
    "_29198_", "_29199_", "_29200_", "_29201_",
    "_29202_", "_29203_", "_29204_", "_29205_",
    "_29206_", "_29207_", "_29208_", "_29209_",
    "_29211_", "_29212_", "_29213_", "_29214_",
    "_29215_", "_29216_", "_29217_", "_29218_",
    "_29219_", "_29220_", "_29221_", "_29223_",
    "_29224_", "_29225_", "_29226_", "_29227_",
    "_29228_", "_29229_", "_29230_", "_29231_",
    "_29232_", "_29233_", "_29234_", "_29235_",
    "_29237_", "_29238_", "_29239_", "_29240_",
    "_29241_", "_29242_", "_29243_", "_29244_",
    "_29245_", "_29246_", "_29254_", "_29255_",
    "_29256_", "_29261_", "_29262_", "_29263_",
    "_29264_", "_29265_", "_29266_", "_29272_",
    "_29273_", "_29279_", "_29280_", "_29281_",
    "_29282_", "_29283_", "_29293_", "_29294_",
    "_29300_", "_29301_", "_29302_", "_29303_",
    "_29304_", "_29305_", "_29306_", "_29307_",
    "_29308_", "_30273_", "_30274_", "_30277_",
    "_30278_", "_30280_", "_30281_", "_30284_",
    "_30285_", "_30286_", "_30287_", "_30302_",
    "_30304_", "_30305_", "_30309_", "_30310_",
    "_30311_", "_30312_", "_30315_", "_30316_",
    "_30317_", "_30318_", "_30319_", "_30320_",
    "_30321_", "_30322_", "_30323_", "_30324_",
    "_30325_", "_30326_", "_30327_", "_30328_",
    "_30329_", "_30330_", "_30331_", "_30332_",
    "_30334_", "_30335_", "_30336_", "_30339_",
    "_30340_", "_30341_", "_30342_", "_30344_",
    "_30345_", "_30346_", "_30347_", "_30348_",
    "_30349_", "_30350_", "_30351_", "_30352_",
    "_30353_", "_30354_", "_30355_", "_30356_",
    "_30357_", "_30358_", "_30359_", "_30360_",
    "_30361_", "_30363_", "_30364_", "_30365_",
    "_30366_", "_30367_", "_30368_", "_30369_",
    "_30370_", "_30371_", "_30372_", "_30373_",
    "_30374_", "_30384_", "_30385_", "_30386_",
    "_30390_", "_30391_", "_30392_", "_30393_",
    "_30394_", "_30395_", "_30398_", "_30400_",
    "_30402_", "_30403_", "_30404_", "_30405_",
    "_30406_", "_30407_", "_30408_", "_30409_",
    "_30410_", "_30411_", "_30412_", "_30414_",
    "_30415_", "_30419_", "_30420_", "_30421_",
    "_30422_", "_30423_", "_30424_", "_30430_",
    "_30431_", "_30438_", "_30439_", "_30440_",
    "_30441_", "_30452_", "_30453_", "_30460_",
    "_30461_", "_30462_", "_30463_", "_30464_",
    "_30465_", "_30466_", "_30467_", "_30468_",
    "_30469_", "_30470_", "_30471_", "_30472_",
    "_30473_", "_30474_", "_30475_", "_30476_",
    "_30477_", "_30478_", "_30479_", "_30480_",
    "_30481_", "_30482_", "_30484_", "_30486_",
    "_30487_", "_30488_", "_30489_", "_30490_",
    "_30491_", "_30492_", "_30495_", "_30496_",
    "_30497_", "_30498_", "_30499_", "_30500_",
    "_30501_", "_30502_", "_30503_", "_30504_",
    "_30505_", "_30506_", "_30507_", "_30508_",
    "_30509_", "_30510_", "_30511_", "_30512_",
    "_30513_", "_30514_", "_30515_", "_30516_",
    "_30517_", "_30519_", "_30521_", "_30522_",
    "_30523_", "_30524_", "_30525_", "_30526_",
    "_30527_", "_30528_", "_30529_", "_30530_",
    "_30531_", "_30532_", "_30534_", "_30535_",
    "_30536_", "_30537_", "_30538_", "_30539_",
    "_30540_", "_30541_", "_30542_", "_30543_",
    "_30544_", "_30545_", "_30546_", "_30549_",
    "_30553_", "_30554_", "_30555_", "_30556_",
    "_30557_", "_30558_", "_30559_", "_30560_",
    "_30561_", "_30562_", "_30563_", "_30564_",
    "_30565_", "_30566_", "_30567_", "_30568_",
    "_30569_", "_30570_", "_30571_", "_30572_",
    "_30573_", "_30574_", "_30575_", "_30576_",
    "_30577_", "_30578_", "_30579_", "_30580_",
    "_30581_", "_30582_", "_30583_", "_30585_",
    "_30586_", "_30587_", "_30588_", "_30590_",
    "_30591_", "_30592_", "_30593_", "_30594_",
    "_30595_", "_30596_", "_30597_", "_30598_",
    "_30600_", "_30601_", "_30605_", "_30606_",
    "_30608_", "_30609_", "_30610_", "_30611_",
    "_30612_", "_30613_", "_30614_", "_30615_",
    "_30616_", "_30617_", "_30618_", "_30619_",
    "_30620_", "_30621_", "_30622_", "_30623_",
    "_30624_", "_30625_", "_30626_", "_30627_",
    "_30628_", "_30629_", "_30630_", "_30631_",
    "_30634_", "_30635_", "_30636_", "_30637_",
    "_30638_", "_30639_", "_30643_", "_30644_",
    "_30645_", "_30646_", "_30647_", "_30648_",
    "_30649_", "_30653_", "_30654_", "_30655_",
    "_30656_", "_30657_", "_30658_", "_30659_",
    "_30660_", "_30661_", "_30662_", "_30663_",
    "_30664_", "_30665_", "_30666_", "_30667_",
    "_30669_", "_30670_", "_30671_", "_30672_",
    "_30673_", "_30674_", "_30675_", "_30676_",
    "_30677_", "_30678_", "_30679_", "_30680_",
    "_30681_", "_30683_", "_30684_", "_30685_",
    "_30686_", "_30687_", "_30688_", "_30689_",
    "_30690_", "_30691_", "_30692_", "_30693_",
    "_30694_", "_30695_", "_30699_", "_30700_",
    "_30701_", "_30702_", "_30704_", "_30705_",
    "_30706_", "_30707_", "_30708_", "_30709_",
    "_30710_", "_30711_", "_30712_", "_30713_",
    "_30714_", "_30715_", "_30716_", "_30717_",
    "_30718_", "_30719_", "_30720_", "_30721_",
    "_30722_", "_30723_", "_30724_", "_30725_",
    "_30726_", "_30727_", "_30728_", "_30729_",
    "_30730_", "_30731_", "_30732_", "_30733_",
    "_30734_", "_30735_", "_30736_", "_30737_",
    "_30738_", "_30739_", "_30740_", "_30742_",
    "_30743_", "_30744_", "_30745_", "_30746_",
    "_30747_", "_30749_", "_30750_", "_30752_",
    "_30753_", "_30754_", "_30755_", "_30756_",
    "_30757_", "_30758_", "_30759_", "_30760_",
    "_30761_", "_30762_", "_30763_", "_30764_",
    "_30765_", "_30766_", "_30767_", "_30768_",
    "_30769_", "_30770_", "_30771_", "_30772_",
    "_30773_", "_30774_", "_30775_", "_30778_",
    "_30781_", "_30782_", "_30783_", "_30784_",
    "_30785_", "_30786_", "_30787_", "_30788_",
    "_30789_", "_30790_", "_30791_", "_30792_",
    "_30793_", "_30794_", "_30795_", "_30797_",
    "_30798_", "_30799_", "_30800_", "_30801_",
    "_30802_", "_30808_", "_30809_", "_30810_",
    "_30811_", "_30812_", "_30813_", "_30814_",
    "_30815_", "_30816_", "_30817_", "_30818_",
    "_30819_", "_30820_", "_30821_", "_30822_",
    "_30823_", "_30824_", "_30825_", "_30826_",
    "_30827_", "_30828_", "_30829_", "_30830_",
    "_31512_", "_31513_", "_31517_", "_31518_",
    "_31519_", "_31520_", "_31521_", "_31522_",
    "_31523_", "_31524_", "_31525_", "_31526_",
    "_31527_", "_31528_", "_31530_", "_31531_",
    "_31535_", "_31536_", "_31537_", "_31538_",
    "_31539_", "_31540_", "_31541_", "_31542_",
    "_31543_", "_31545_", "_31546_", "_31547_",
    "_31548_", "_31549_", "_31550_", "_31551_",
    "_31552_", "_31553_", "_31554_", "_31555_",
    "_31556_", "_31557_", "_31558_", "_31559_",
    "_31560_", "_31561_", "_31562_", "_31563_",
    "_31564_", "_31565_", "_31566_", "_31567_",
    "_31568_", "_31569_", "_31570_", "_31571_",
    "_31572_", "_31573_", "_31574_", "_31575_",
    "_31576_", "_31656_", "_31657_", "_31658_",
    "_31663_", "_31665_", "_31666_", "_31667_",
    "_31668_", "_31669_", "_31671_", "_31672_",
    "_31673_", "_31674_", "_31675_", "_31676_",
    "_31677_", "_31680_", "_31681_", "_31682_",
    "_31683_", "_31684_", "_31685_", "_31686_",
    "_31687_", "_31689_", "_31691_", "_31692_",
    "_31693_", "_31694_", "_31695_", "_31697_",
    "_31698_", "_31699_", "_31700_", "_31701_",
    "_31702_", "_31704_", "_31705_", "_31706_",
    "_31707_", "_31708_", "_31709_", "_31710_",
    "_31711_", "_31712_", "_31713_", "_31714_",
    "_31715_", "_31716_", "_31717_", "_31718_",
    "_31719_", "_31720_", "_31721_", "_31723_",
    "_31724_", "_31725_", "_31726_", "_31728_",
    "_31729_", "_31730_", "_31742_", "_31749_",
    "_31750_", "_31751_", "_31752_", "_31753_",
    "_31756_", "_31760_", "_31761_", "_31762_",
    "_31763_", "_31764_", "_31765_", "_31806_",
    "_31807_", "_31808_", "_31809_", "_31810_",
    "_31813_", "_31818_", "_31821_", "_31823_",
    "_31824_", "_31830_", "_31831_", "_31833_",
    "_31834_", "_31835_", "_31837_", "_31839_",
    "_31840_", "_31841_", "_31843_", "_31844_",
    "_31848_", "_31849_", "_31850_", "_31851_",
    "_31855_", "_31856_", "_31857_", "_31867_",
    "_31868_", "_31876_", "_31882_", "_31883_",
    "_31896_", "_31902_", "_31903_", "_31913_",
    "_31914_", "_31915_", "_31916_", "_31917_",
    "_31918_", "_31919_", "_31928_", "_31929_",
    "_31930_", "_31931_", "_31932_", "_31933_",
    "_31934_", "_31943_", "_31945_", "_31946_",
    "_31947_", "_31948_", "_31949_", "_31950_",
    "_31958_", "_31960_", "_31961_", "_31962_",
    "_31963_", "_31964_", "_31965_", "_31976_",
    "_31977_", "_31978_", "_31979_", "_31980_",
    "_31987_", "_31988_", "_31989_", "_31990_",
    "_31991_", "_32002_", "_32003_", "_32004_",
    "_32013_", "_32015_", "_32016_", "_32122_",
    "_32123_", "_32125_", "_32126_", "_32128_",
    "_32129_", "_32132_", "_32134_", "_32135_",
    "_32136_", "_32138_", "_32139_", "_32140_",
    "_32141_", "_32142_", "_32143_", "_32144_",
    "_32145_", "_32146_", "_32147_", "_32148_",
    "_32149_", "_32150_", "_32151_", "_32152_",
    "_32153_", "_32154_", "_32155_", "_32156_",
    "_32157_", "_32158_", "_32160_", "_32161_",
    "_32162_", "_32163_", "_32164_", "_32165_",
    "_32166_", "_32169_", "_32170_", "_32171_",
    "_32172_", "_32173_", "_32174_", "_32175_",
    "_32176_", "_32177_", "_32178_", "_32179_",
    "_32180_", "_32181_", "_32182_", "_32183_",
    "_32184_", "_32185_", "_32186_", "_32187_",
    "_32188_", "_32189_", "_32191_", "_32192_",
    "_32193_", "_32202_", "_32204_", "_32205_",
    "_32206_", "_32207_", "_32208_", "_32212_",
    "_32213_", "_32214_", "_32217_", "_32218_",
    "_32219_", "_32220_", "_32221_", "_32224_",
    "_32225_", "_32226_", "_32227_", "_32228_",
    "_32229_", "_32230_", "_32231_", "_32232_",
    "_32234_", "_32254_", "_32255_", "_32256_",
    "_32257_", "_32275_", "_32277_", "_32278_",
    "_32279_", "_32280_", "_32281_", "_32286_",
    "_32287_", "_32288_", "_32290_", "_32291_",
    "_32292_", "_32293_", "_32294_", "_32295_",
    "_32296_", "_32297_", "_32305_", "_32307_",
    "_32309_", "_32310_", "_32311_", "_32312_",
    "_32313_", "_32323_", "_32324_", "_32333_",
    "_32334_", "_32335_", "_32336_", "_32337_",
    "_32338_", "_32339_", "_32340_", "_32341_",
    "_32357_", "_32358_", "_32359_", "_32360_",
    "_32361_", "_32362_", "_32363_", "_32364_",
    "_32365_", "_32367_", "_32368_", "_32369_",
    "_32370_", "_32371_", "_32372_", "_32373_",
    "_32384_", "_32385_", "_32386_", "_32387_",
    "_32388_", "_32389_", "_32400_", "_32401_",
    "_32402_", "_32403_", "_32404_", "_32405_",
    "_32406_", "_32415_", "_32416_", "_32417_",
    "_32418_", "_32419_", "_32420_", "_32421_",
    "_32439_", "_32440_", "_32441_", "_32442_",
    "_32443_", "_32444_", "_32445_", "_32447_",
    "_32448_", "_32449_", "_32450_", "_32458_",
    "_32459_", "_32460_", "_32471_", "_32472_",
    "_32473_", "_32895_", "_32896_", "_33518_",
    "_33519_", "_33520_", "_33521_", "_33522_",
    "_33523_", "_33524_", "_33525_", "_33526_",
    "_33527_", "_33528_", "_33529_", "_33530_",
    "_33531_", "_33534_", "_33535_", "_33536_",
    "_33537_", "_33538_", "_33539_", "_34979_",
    "_34980_", "_34987_", "_34988_", "_34992_",
    "_34993_", "_34994_", "_34995_", "_34996_",
    "_34997_", "_34999_", "_35000_", "_35001_",
    "_35002_", "_35003_", "_35004_", "_35005_",
    "_35006_", "_35009_", "_35010_", "_35011_",
    "_35012_", "_35013_", "_35014_", "_35015_",
    "_35016_", "_35018_", "_35019_", "_35020_",
    "_35021_", "_35022_", "_35023_", "_35024_",
    "_35025_", "_35026_", "_35027_", "_35028_",
    "_35031_", "_35032_", "_35033_", "_35034_",
    "_35035_", "_35036_", "_35037_", "_35039_",
    "_35040_", "_35107_", "_35108_", "_35109_",
    "_35110_", "_35111_", "_35112_", "_35113_",
    "_35114_", "_35116_", "_35119_", "_35120_",
    "_35123_", "_35124_", "_35125_", "_35126_",
    "_35127_", "_35128_", "_35131_", "_35132_",
    "_35133_", "_35134_", "_35136_", "_35137_",
    "_35138_", "_35139_", "_35140_", "_35141_",
    "_35142_", "_35144_", "_35145_", "_35147_",
    "_35148_", "_35149_", "_35150_", "_35151_",
    "_35152_", "_35153_", "_35154_", "_35155_",
    "_35156_", "_35158_", "_35159_", "_35162_",
    "_35164_", "_35165_", "_35166_", "_35167_",
    "_35168_", "_35169_", "_35171_", "_35172_",
    "_35173_", "_35177_", "_35179_", "_35180_",
    "_35181_", "_35182_", "_35183_", "_35184_",
    "_35186_", "_35187_", "_35188_", "_35190_",
    "_35191_", "_35192_", "_35193_", "_35196_",
    "_35197_", "_35198_", "_35199_", "_35200_",
    "_35201_", "_35202_", "_35203_", "_35204_",
    "_35205_", "_35206_", "_35207_", "_35208_",
    "_35209_", "_35210_", "_35211_", "_35212_",
    "_35213_", "_35215_", "_35216_", "_35217_",
    "_35219_", "_35220_", "_35221_", "_35222_",
    "_35223_", "_35224_", "_35226_", "_35227_",
    "_35228_", "_35231_", "_35232_", "_35233_",
    "_35234_", "_35236_", "_35237_", "_35238_",
    "_35242_", "_35243_", "_35244_", "_35245_",
    "_35246_", "_35247_", "_35250_", "_35251_",
    "_35252_", "_35253_", "_35254_", "_35255_",
    "_35256_", "_35257_", "_35258_", "_35259_",
    "_35260_", "_35261_", "_35262_", "_35263_",
    "_35264_", "_35265_", "_35266_", "_35267_",
    "_35268_", "_35269_", "_35270_", "_35271_",
    "_35272_", "_35274_", "_35275_", "_35276_",
    "_35277_", "_35278_", "_35279_", "_35280_",
    "_35281_", "_35282_", "_35284_", "_35285_",
    "_35286_", "_35289_", "_35290_", "_35292_",
    "_35293_", "_35294_", "_35295_", "_35296_",
    "_35297_", "_35298_", "_35300_", "_35301_",
    "_35302_", "_35303_", "_35304_", "_35305_",
    "_35306_", "_35307_", "_35308_", "_35309_",
    "_35310_", "_35312_", "_35313_", "_35314_",
    "_35315_", "_35316_", "_35317_", "_35319_",
    "_35320_", "_35321_", "_35322_", "_35323_",
    "_35324_", "_35326_", "_35327_", "_35328_",
    "_35329_", "_35330_", "_35332_", "_35333_",
    "_35335_", "_35336_", "_35337_", "_35338_",
    "_35339_", "_47771_", "_47772_", "_47773_",
    "fanout6717", "fanout6887", "fanout6905", "fanout6974",
    "fanout7019", "fanout7027", "fanout7056", "fanout7163",
    "fanout8699", "fanout8868", "rebuffer1487", "rebuffer1488",
    "rebuffer1804", "rebuffer1805", "rebuffer1809", "rebuffer1813",
    "rebuffer1815", "rebuffer1914", "rebuffer1915", "rebuffer1916",
    "rebuffer2036", "rebuffer2042", "rebuffer2051", "rebuffer2052",
    "rebuffer2053", "rebuffer2054", "rebuffer2055", "rebuffer2058",
    "rebuffer2117", "rebuffer2179", "rebuffer2180", "rebuffer2181",
    "rebuffer2283", "rebuffer2322", "rebuffer2439", "rebuffer2440",
    "rebuffer2628", "rebuffer2629", "rebuffer2630", "rebuffer2631",
    "rebuffer4564", "rebuffer4653", "rebuffer4788", "rebuffer4789",
    "rebuffer4839", "rebuffer5020", "rebuffer5067", "rebuffer728",
    "rebuffer729", "rebuffer754", "rebuffer755", "rebuffer757",
    "rebuffer764", "rebuffer766", "rebuffer784", "rebuffer807",
    "remap7690", "remap7691", "remap7698", "u_host.accept_prev_q$_DFF_PP0_",
    "u_host.accept_q$_DFF_PP0_", "u_host.fabric_up_q$_DFF_PP0_", "u_host.lost_q*",
    # moved by the ECO
    "_26164_", "_26632_", "_26831_", "_28330_",
    "_28368_", "_28456_", "_28475_", "_28491_",
    "_28926_", "_29103_", "_30376_", "_34886_",
    "fanout6749", "fanout6751", "load_slew7043", "rebuffer1490",
    "rebuffer733", "u_config.cfg_k_fll*", "u_loop.error_p_q*", "u_loop.last_sign_i_q*",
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
max = 3200

[[goal]]
figure = "cells_moved"
max = 40
