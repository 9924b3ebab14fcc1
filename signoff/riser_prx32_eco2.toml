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
    "_30266_", "_32971_", "_32975_", "_32979_",
    "_32983_", "_32987_", "_32991_", "_32992_",
    "_33098_", "_33099_", "_33100_", "_33101_",
    "_33103_", "_33104_", "_33105_", "_33106_",
    "_33107_", "_33108_", "_33109_", "_33110_",
    "_33111_", "_33112_", "_33113_", "_33114_",
    "_33115_", "_33116_", "_33117_", "_33118_",
    "_33119_", "_33120_", "_33121_", "_33122_",
    "_33123_", "_33124_", "_33125_", "_33126_",
    "_33127_", "_33128_", "_33129_", "_33130_",
    "_33131_", "_33132_", "_33133_", "_33134_",
    "_33135_", "_33136_", "_33137_", "_33138_",
    "_33139_", "_33140_", "_33141_", "_33142_",
    "_33143_", "_33144_", "_33145_", "_33146_",
    "_33147_", "_33148_", "_33149_", "_33150_",
    "_33151_", "_33152_", "_33153_", "_33154_",
    "_33155_", "_33174_", "_33175_", "_33177_",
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
    "_35575_", "_35577_", "_35583_", "_35587_",
    "_35594_", "_35595_", "_35597_", "_35598_",
    "_35599_", "_35602_", "_35607_", "_35609_",
    "_35611_", "_35627_", "_35628_", "_35629_",
    "_35630_", "_35631_", "_37260_", "_37261_",
    "_37262_", "_37263_", "_37752_", "_38023_",
    "_38026_", "_38027_", "_38028_", "_38029_",
    "_38030_", "_38031_", "_38032_", "_38033_",
    "_38036_", "_38038_", "_38039_", "_38040_",
    "_38041_", "_38042_", "_38043_", "_38044_",
    "_38045_", "_38046_", "_38047_", "_38048_",
    "_38050_", "_38055_", "_38058_", "_38059_",
    "_38060_", "_38061_", "_38072_", "_38073_",
    "_38074_", "_38075_", "_38077_", "_38078_",
    "_38082_", "_38085_", "_38086_", "_38087_",
    "_38088_", "_38089_", "_38090_", "_38091_",
    "_38092_", "_38095_", "_38097_", "_38098_",
    "_38099_", "_38100_", "_38102_", "_38103_",
    "_38104_", "_38106_", "_38107_", "_38108_",
    "_38109_", "_38110_", "_38111_", "_38112_",
    "_38113_", "_38114_", "_38115_", "_38116_",
    "_38117_", "_38118_", "_38119_", "_38120_",
    "_38121_", "_38122_", "_38123_", "_38124_",
    "_38125_", "_38126_", "_38127_", "_38128_",
    "_38131_", "_38134_", "_38150_", "_38152_",
    "_38153_", "_38166_", "_38167_", "_38168_",
    "_38171_", "_38172_", "_38173_", "_38174_",
    "_38194_", "_38195_", "_38196_", "_38197_",
    "_38198_", "_38202_", "_38203_", "_38204_",
    "_38205_", "_38206_", "_38219_", "_38221_",
    "_38222_", "_38223_", "_38224_", "_38225_",
    "_38226_", "_38227_", "_38228_", "_38229_",
    "_38230_", "_38231_", "_38233_", "_38234_",
    "_38236_", "_38237_", "_38238_", "_38239_",
    "_38240_", "_38241_", "_38242_", "_38243_",
    "_38244_", "_38245_", "_38246_", "_38247_",
    "_38248_", "_38254_", "_38255_", "_38256_",
    "_38257_", "_38258_", "_38259_", "_38260_",
    "_38261_", "_38262_", "_38263_", "_38264_",
    "_38265_", "_38266_", "_38268_", "_38269_",
    "_38279_", "_38280_", "_38281_", "_38282_",
    "_38283_", "_38284_", "_38285_", "_38286_",
    "_38287_", "_38288_", "_38289_", "_38291_",
    "_38292_", "_38293_", "_38294_", "_38295_",
    "_38296_", "_38297_", "_38298_", "_38299_",
    "_38300_", "_38308_", "_38309_", "_38310_",
    "_38311_", "_38312_", "_38314_", "_38315_",
    "_38316_", "_38317_", "_38320_", "_38321_",
    "_38327_", "_38328_", "_38329_", "_38330_",
    "_38331_", "_38332_", "_38333_", "_38334_",
    "_38335_", "_38336_", "_38338_", "_38339_",
    "_38340_", "_38341_", "_38342_", "_38343_",
    "_38344_", "_38345_", "_38346_", "_38348_",
    "_38349_", "_38350_", "_38351_", "_38352_",
    "_38353_", "_38354_", "_38355_", "_38356_",
    "_38357_", "_38358_", "_38359_", "_38360_",
    "_38361_", "_38362_", "_38367_", "_38368_",
    "_38369_", "_38370_", "_38371_", "_38374_",
    "_38375_", "_38376_", "_38377_", "_38379_",
    "_38380_", "_38385_", "_38386_", "_38387_",
    "_38388_", "_38389_", "_38390_", "_38391_",
    "_38392_", "_38393_", "_38394_", "_38396_",
    "_38397_", "_38401_", "_38402_", "_38403_",
    "_38404_", "_38405_", "_38406_", "_38407_",
    "_38408_", "_38414_", "_38418_", "_38419_",
    "_38420_", "_38421_", "_38422_", "_38423_",
    "_38424_", "_38425_", "_38427_", "_38428_",
    "_38429_", "_38430_", "_38431_", "_38432_",
    "_38433_", "_38434_", "_38435_", "_38436_",
    "_38437_", "_38458_", "_38460_", "_38462_",
    "_38463_", "_38464_", "_38465_", "_38466_",
    "_38467_", "_38471_", "_38472_", "_38477_",
    "_38478_", "_38479_", "_38480_", "_38481_",
    "_38482_", "_38483_", "_38484_", "_38485_",
    "_38486_", "_38487_", "_38488_", "_38489_",
    "_38490_", "_38491_", "_38492_", "_38493_",
    "_38494_", "_38495_", "_38496_", "_38497_",
    "_38498_", "_38499_", "_38500_", "_38501_",
    "_38502_", "_38506_", "_38507_", "_38508_",
    "_38509_", "_38514_", "_38515_", "_38516_",
    "_38517_", "_38519_", "_38520_", "_38521_",
    "_38522_", "_38523_", "_38524_", "_38525_",
    "_38526_", "_38527_", "_38528_", "_38529_",
    "_38530_", "_38531_", "_38532_", "_38533_",
    "_38534_", "_38535_", "_38537_", "_38538_",
    "_38539_", "_38540_", "_38541_", "_38544_",
    "_38545_", "_38546_", "_38549_", "_38550_",
    "_38551_", "_38552_", "_38553_", "_38554_",
    "_38555_", "_38556_", "_38557_", "_38558_",
    "_38559_", "_38560_", "_38561_", "_38562_",
    "_38563_", "_38564_", "_38565_", "_38566_",
    "_38567_", "_38568_", "_38569_", "_38571_",
    "_38572_", "_38573_", "_38574_", "_38575_",
    "_38576_", "_38577_", "_38583_", "_38585_",
    "_38586_", "_38587_", "_38588_", "_38589_",
    "_38590_", "_38591_", "_38592_", "_38593_",
    "_38594_", "_38595_", "_38596_", "_38598_",
    "_38599_", "_38600_", "_38601_", "_38602_",
    "_38603_", "_38604_", "_38605_", "_38607_",
    "_38608_", "_38610_", "_38611_", "_38612_",
    "_38613_", "_38615_", "_38616_", "_38617_",
    "_38618_", "_38619_", "_38622_", "_38623_",
    "_38624_", "_38625_", "_38627_", "_38628_",
    "_38631_", "_38632_", "_38633_", "_38634_",
    "_38636_", "_38637_", "_38638_", "_38639_",
    "_38641_", "_38642_", "_38643_", "_38644_",
    "_38645_", "_38646_", "_38647_", "_38652_",
    "_38655_", "_38656_", "_38657_", "_38658_",
    "_38659_", "_38660_", "_38661_", "_38662_",
    "_38663_", "_38664_", "_38665_", "_38666_",
    "_38667_", "_38668_", "_38669_", "_38673_",
    "_38674_", "_38675_", "_38676_", "_38677_",
    "_38678_", "_38685_", "_38686_", "_38687_",
    "_38688_", "_38689_", "_38690_", "_38691_",
    "_38692_", "_38693_", "_38694_", "_38695_",
    "_38696_", "_38697_", "_38698_", "_38699_",
    "_38700_", "_38701_", "_38702_", "_38703_",
    "_38704_", "_38705_", "_38707_", "_38708_",
    "_38709_", "_38710_", "_38711_", "_38712_",
    "_38713_", "_38714_", "_38715_", "_38716_",
    "_38717_", "_38721_", "_38724_", "_38725_",
    "_38726_", "_38727_", "_38728_", "_38729_",
    "_38730_", "_38731_", "_38732_", "_38733_",
    "_38734_", "_38735_", "_38736_", "_38737_",
    "_38742_", "_38743_", "_38744_", "_38745_",
    "_38746_", "_38747_", "_38748_", "_38749_",
    "_38750_", "_38751_", "_38752_", "_38753_",
    "_38754_", "_38755_", "_38756_", "_38758_",
    "_38759_", "_38760_", "_38761_", "_38762_",
    "_38763_", "_38764_", "_38765_", "_38766_",
    "_38767_", "_38768_", "_38769_", "_38770_",
    "_38771_", "_38772_", "_38773_", "_38774_",
    "_38775_", "_38776_", "_38777_", "_38778_",
    "_38780_", "_38781_", "_38782_", "_38783_",
    "_38784_", "_38785_", "_38786_", "_38787_",
    "_38788_", "_38789_", "_38791_", "_38792_",
    "_38793_", "_38794_", "_38796_", "_38797_",
    "_38798_", "_38801_", "_38802_", "_38803_",
    "_38804_", "_38807_", "_38808_", "_38809_",
    "_38810_", "_38812_", "_38813_", "_38814_",
    "_38815_", "_38816_", "_38817_", "_38818_",
    "_38819_", "_38820_", "_38821_", "_38822_",
    "_38823_", "_38824_", "_38825_", "_38826_",
    "_38829_", "_38830_", "_38831_", "_38832_",
    "_38833_", "_38834_", "_38835_", "_38836_",
    "_38837_", "_38838_", "_38839_", "_38840_",
    "_38841_", "_38842_", "_38844_", "_38845_",
    "_38847_", "_38848_", "_38849_", "_38850_",
    "_38851_", "_38852_", "_38853_", "_38854_",
    "_38855_", "_38856_", "_38857_", "_38858_",
    "_38859_", "_38860_", "_38861_", "_38863_",
    "_38864_", "_38866_", "_38867_", "_38868_",
    "_38869_", "_38870_", "_38871_", "_38872_",
    "_38873_", "_38874_", "_38875_", "_38876_",
    "_38877_", "_38878_", "_38879_", "_38880_",
    "_38881_", "_38883_", "_38884_", "_38885_",
    "_38886_", "_38887_", "_38888_", "_38889_",
    "_38890_", "_38891_", "_38892_", "_38893_",
    "_38894_", "_38895_", "_38896_", "_38897_",
    "_38898_", "_38899_", "_38903_", "_38904_",
    "_38906_", "_38907_", "_38908_", "_38909_",
    "_38910_", "_38911_", "_38912_", "_38913_",
    "_38914_", "_38915_", "_38916_", "_38917_",
    "_38918_", "_38923_", "_38924_", "_38925_",
    "_38926_", "_38927_", "_38928_", "_38929_",
    "_38930_", "_38931_", "_38932_", "_38934_",
    "_38935_", "_38936_", "_38937_", "_38938_",
    "_38939_", "_38940_", "_38941_", "_38942_",
    "_38943_", "_38944_", "_38945_", "_38946_",
    "_38947_", "_38948_", "_38949_", "_38950_",
    "_38951_", "_38952_", "_38953_", "_38954_",
    "_38955_", "_38956_", "_38957_", "_38958_",
    "_38959_", "_38963_", "_38964_", "_38965_",
    "_38966_", "_38967_", "_38968_", "_38969_",
    "_38970_", "_38971_", "_38972_", "_38973_",
    "_38974_", "_38975_", "_38976_", "_38978_",
    "_38979_", "_38980_", "_38981_", "_38982_",
    "_38983_", "_38984_", "_38985_", "_38986_",
    "_38987_", "_38988_", "_38989_", "_38990_",
    "_38991_", "_38992_", "_38993_", "_38994_",
    "_38995_", "_38996_", "_39000_", "_39001_",
    "_39002_", "_39003_", "_39004_", "_39005_",
    "_39006_", "_39007_", "_39008_", "_39009_",
    "_39010_", "_39012_", "_39013_", "_39014_",
    "_39015_", "_39016_", "_39017_", "_39018_",
    "_39019_", "_39020_", "_39021_", "_39022_",
    "_39023_", "_39024_", "_39025_", "_39026_",
    "_39027_", "_39029_", "_39030_", "_39031_",
    "_39032_", "_39033_", "_39034_", "_40353_",
    "_40354_", "_40357_", "_40358_", "_40359_",
    "_40360_", "_40361_", "_40362_", "_40363_",
    "_40364_", "_40365_", "_40366_", "_40367_",
    "_40368_", "_40369_", "_40370_", "_40371_",
    "_40372_", "_40373_", "_40374_", "_40377_",
    "_40378_", "_40379_", "_40381_", "_40382_",
    "_40383_", "_40384_", "_40385_", "_40386_",
    "_40387_", "_40388_", "_40389_", "_40390_",
    "_40391_", "_40392_", "_40393_", "_40394_",
    "_40395_", "_40396_", "_40397_", "_40398_",
    "_40399_", "_40400_", "_40401_", "_40402_",
    "_40403_", "_40404_", "_40405_", "_40406_",
    "_40407_", "_40408_", "_40409_", "_40410_",
    "_40411_", "_40412_", "_40413_", "_40414_",
    "_40415_", "_40416_", "_40417_", "_40418_",
    "_40419_", "_40574_", "_40577_", "_40585_",
    "_40586_", "_40587_", "_40588_", "_40589_",
    "_40590_", "_40591_", "_40596_", "_40597_",
    "_40599_", "_40600_", "_40601_", "_40605_",
    "_40606_", "_40607_", "_40608_", "_40609_",
    "_40610_", "_40611_", "_40612_", "_40613_",
    "_40704_", "_40705_", "_40707_", "_40708_",
    "_40709_", "_40710_", "_40711_", "_40712_",
    "_40713_", "_40714_", "_40715_", "_40718_",
    "_40719_", "_40721_", "_40722_", "_40724_",
    "_40725_", "_40726_", "_40727_", "_40728_",
    "_40729_", "_40730_", "_40731_", "_40732_",
    "_40733_", "_40745_", "_40751_", "_40752_",
    "_40753_", "_40754_", "_40755_", "_40756_",
    "_40757_", "_40758_", "_40759_", "_40761_",
    "_40762_", "_40769_", "_40770_", "_40771_",
    "_40772_", "_40773_", "_40774_", "_40791_",
    "_40792_", "_40793_", "_40794_", "_40797_",
    "_40798_", "_40799_", "_40800_", "_40801_",
    "_40803_", "_40804_", "_40810_", "_40811_",
    "_40812_", "_40813_", "_40814_", "_40820_",
    "_40821_", "_40827_", "_40828_", "_40829_",
    "_40830_", "_40832_", "_40833_", "_40834_",
    "_40835_", "_40836_", "_40837_", "_40838_",
    "_40839_", "_40840_", "_40841_", "_40842_",
    "_40843_", "_40844_", "_40846_", "_40847_",
    "_40848_", "_40849_", "_40850_", "_40851_",
    "_40852_", "_40853_", "_40860_", "_40861_",
    "_40862_", "_40863_", "_40864_", "_40865_",
    "_40866_", "_40867_", "_40868_", "_40869_",
    "_40870_", "_40871_", "_40872_", "_40873_",
    "_40874_", "_40883_", "_40884_", "_40885_",
    "_40886_", "_40887_", "_40888_", "_40911_",
    "_40912_", "_40913_", "_40914_", "_40915_",
    "_40916_", "_40917_", "_40918_", "_40919_",
    "_40920_", "_40921_", "_40922_", "_40923_",
    "_40930_", "_40931_", "_40932_", "_40947_",
    "_41060_", "_41061_", "_41063_", "_41167_",
    "_41168_", "_41178_", "_41180_", "_41181_",
    "_41192_", "_41193_", "_41194_", "_41203_",
    "_41204_", "_41206_", "_41216_", "_41217_",
    "_41218_", "_41227_", "_41228_", "_41229_",
    "_41241_", "_41242_", "_41243_", "_41252_",
    "_41254_", "_41255_", "_41263_", "_41265_",
    "_41266_", "_41273_", "_41274_", "_41275_",
    "_41286_", "_41288_", "_41289_", "_41303_",
    "_41304_", "_41305_", "_41311_", "_41312_",
    "_41313_", "_41319_", "_41326_", "_41327_",
    "_41328_", "_41336_", "_41337_", "_41440_",
    "_41442_", "_41443_", "_41444_", "_41445_",
    "_41451_", "_41452_", "_41453_", "_41454_",
    "_41455_", "_41456_", "_41460_", "_41462_",
    "_41463_", "_41464_", "_41465_", "_41466_",
    "_41467_", "_41468_", "_41469_", "_41470_",
    "_41472_", "_41473_", "_41474_", "_41475_",
    "_41476_", "_41478_", "_41479_", "_41480_",
    "_41481_", "_41482_", "_41484_", "_41485_",
    "_41486_", "_41487_", "_41488_", "_41489_",
    "_41490_", "_41491_", "_41492_", "_41493_",
    "_41494_", "_41495_", "_41496_", "_41497_",
    "_41498_", "_41499_", "_41500_", "_41501_",
    "_41502_", "_41503_", "_41504_", "_41505_",
    "_41506_", "_41507_", "_41508_", "_41509_",
    "_41510_", "_41511_", "_41519_", "_41525_",
    "_41526_", "_41531_", "_41532_", "_41533_",
    "_41534_", "_41535_", "_41536_", "_41549_",
    "_41550_", "_41551_", "_41552_", "_41553_",
    "_41554_", "_41555_", "_41557_", "_41567_",
    "_41568_", "_41569_", "_41576_", "_41587_",
    "_41588_", "_41589_", "_41590_", "_41591_",
    "_41605_", "_41606_", "_41607_", "_41608_",
    "_41612_", "_41620_", "_41622_", "_41623_",
    "_41624_", "_41625_", "_41626_", "_41627_",
    "_41629_", "_41630_", "_41651_", "_41652_",
    "_41653_", "_41654_", "_41655_", "_41658_",
    "_41662_", "_41663_", "_41664_", "_41665_",
    "_41666_", "_41667_", "_41678_", "_41679_",
    "_41680_", "_41681_", "_41682_", "_41683_",
    "_41684_", "_41696_", "_41702_", "_41703_",
    "_41704_", "_41705_", "_41706_", "_41716_",
    "_41719_", "_41720_", "_41721_", "_41722_",
    "_41723_", "_41724_", "_41733_", "_41737_",
    "_41738_", "_41739_", "_41740_", "_41749_",
    "_41751_", "_41752_", "_41753_", "_41754_",
    "_41755_", "_41756_", "_41757_", "_41758_",
    "_41759_", "_41760_", "_41761_", "_41762_",
    "_41763_", "_41764_", "_41765_", "_41779_",
    "_41780_", "_41782_", "_41784_", "_41785_",
    "_41786_", "_41787_", "_41788_", "_41789_",
    "_41790_", "_41802_", "_41803_", "_41804_",
    "_41805_", "_41806_", "_41807_", "_41815_",
    "_41816_", "_41817_", "_41818_", "_41819_",
    "_41831_", "_41832_", "_41833_", "_41929_",
    "_41930_", "_41946_", "_41947_", "_41949_",
    "_41950_", "_41958_", "_41959_", "_41969_",
    "_41970_", "_41971_", "_41983_", "_41984_",
    "_41994_", "_41995_", "_41996_", "_42004_",
    "_42006_", "_42007_", "_42008_", "_42017_",
    "_42018_", "_42019_", "_42032_", "_42034_",
    "_42035_", "_42042_", "_42043_", "_42046_",
    "_42047_", "_42055_", "_42056_", "_42057_",
    "_42069_", "_42073_", "_42074_", "_42081_",
    "_42082_", "_42083_", "_42093_", "_42095_",
    "_42096_", "_42097_", "_42104_", "_42105_",
    "_42106_", "_42121_", "_42122_", "_42123_",
    "_42582_", "_42584_", "_42585_", "_42586_",
    "_42588_", "_42589_", "_46347_", "_46511_",
    "_46514_", "_46516_", "_46521_", "_46525_",
    "_46527_", "_46528_", "_46532_", "_46534_",
    "_46535_", "_46536_", "_46537_", "_46538_",
    "_46544_", "_46545_", "_46546_", "_46547_",
    "_46548_", "_46551_", "_46552_", "_46553_",
    "_46554_", "_46555_", "_46556_", "_46557_",
    "_46561_", "_46562_", "_46563_", "_46564_",
    "_46565_", "_46566_", "_46572_", "_46573_",
    "_46575_", "_46576_", "_46577_", "_46578_",
    "_46583_", "_46584_", "_46585_", "_46587_",
    "_46588_", "_46589_", "_46593_", "_46594_",
    "_46595_", "_46596_", "_46597_", "_46598_",
    "_46599_", "_46603_", "_46604_", "_46605_",
    "_46606_", "_46607_", "_46608_", "_46609_",
    "_46610_", "_46611_", "_46615_", "_46616_",
    "_46617_", "_46618_", "_46619_", "_46620_",
    "_46626_", "_46627_", "_46628_", "_46629_",
    "_46630_", "_46631_", "_46632_", "_46637_",
    "_46638_", "_46639_", "_46640_", "_46641_",
    "_46642_", "_46643_", "_46647_", "_46648_",
    "_46649_", "_46650_", "_46651_", "_46652_",
    "_46653_", "_46658_", "_46659_", "_46660_",
    "_46661_", "_46662_", "_46663_", "_46664_",
    "_46665_", "_46668_", "_46669_", "_46670_",
    "_46671_", "_46672_", "_46673_", "_46674_",
    "_46675_", "_46676_", "_46678_", "_46679_",
    "_46680_", "_46681_", "_46682_", "_46683_",
    "_46684_", "_46685_", "_46686_", "_46687_",
    "_46688_", "_46689_", "_46690_", "_46691_",
    "_46692_", "_46693_", "_46694_", "_46695_",
    "_46696_", "_46697_", "_46698_", "_46699_",
    "_46700_", "_46702_", "_46704_", "_46705_",
    "_46707_", "_46708_", "_46710_", "_46711_",
    "_46712_", "_46713_", "_46714_", "_46715_",
    "_46716_", "_46717_", "_46718_", "_46719_",
    "_46720_", "_46721_", "_46723_", "_46724_",
    "_46725_", "_46726_", "_46727_", "_46728_",
    "_46729_", "_46730_", "_46731_", "_46732_",
    "_46733_", "_46734_", "_46735_", "_46736_",
    "_46737_", "_46738_", "_46739_", "_46740_",
    "_46741_", "_46742_", "_46743_", "_46744_",
    "_46745_", "_46746_", "_46747_", "_46748_",
    "_46749_", "_46750_", "_46751_", "_46752_",
    "_46753_", "_47073_", "_47076_", "_47081_",
    "_47082_", "_47083_", "_47084_", "_47085_",
    "_47086_", "_47087_", "_47088_", "_47089_",
    "_47090_", "_47091_", "_47092_", "_47093_",
    "_47094_", "_47095_", "_47096_", "_47097_",
    "_47098_", "_47099_", "_47100_", "_47101_",
    "_47102_", "_47103_", "_47104_", "_47105_",
    "_47106_", "_47107_", "_47108_", "_47109_",
    "_47110_", "_47111_", "_47112_", "_47113_",
    "_47114_", "_47115_", "_47116_", "_47117_",
    "_47118_", "_47119_", "_47120_", "_47121_",
    "_47122_", "_47123_", "_47124_", "_47125_",
    "_47126_", "_47127_", "_47128_", "_47129_",
    "_47130_", "_47131_", "_47132_", "_47133_",
    "_47134_", "_47135_", "_47136_", "_47137_",
    "_47138_", "_47143_", "_47144_", "_47148_",
    "_47149_", "_47150_", "_47151_", "_47152_",
    "_47158_", "_47159_", "_47160_", "_47161_",
    "_47162_", "_47163_", "_47164_", "_47169_",
    "_47170_", "_47171_", "_47173_", "_47177_",
    "_47179_", "_47181_", "_47182_", "_47185_",
    "_47186_", "_47187_", "_47188_", "_47189_",
    "_47192_", "_47193_", "_47194_", "_47195_",
    "_47196_", "_47197_", "_47198_", "_47200_",
    "_47201_", "_47202_", "_47203_", "_47205_",
    "_47206_", "_47207_", "_47208_", "_47209_",
    "_47210_", "_47212_", "_47213_", "_47214_",
    "_47215_", "_47216_", "_47219_", "_47220_",
    "_47221_", "_47223_", "_47224_", "_47225_",
    "_47227_", "_47229_", "_47230_", "_47232_",
    "_47233_", "_47234_", "_47235_", "_47236_",
    "_47238_", "_47239_", "_47240_", "_47246_",
    "_47247_", "_47248_", "_47249_", "_47250_",
    "_47251_", "_47252_", "_47254_", "_47255_",
    "_47256_", "_47257_", "_47260_", "_47261_",
    "_47262_", "_47263_", "_47265_", "_47266_",
    "_47267_", "_47268_", "_47269_", "_47270_",
    "_47272_", "_47273_", "_47274_", "_47276_",
    "_47277_", "_47278_", "_47279_", "_47280_",
    "_47281_", "_47282_", "_47284_", "_47285_",
    "_47286_", "_47287_", "_47289_", "_47290_",
    "_47291_", "_47292_", "_47293_", "_47294_",
    "_47296_", "_47297_", "_47298_", "_47299_",
    "_47300_", "_47302_", "_47303_", "_47304_",
    "_47305_", "_47308_", "_47309_", "_47310_",
    "_47311_", "_47312_", "_47313_", "_47314_",
    "_47316_", "_47317_", "_47318_", "_47319_",
    "_47320_", "_47321_", "_47322_", "_47324_",
    "_47325_", "_47326_", "_47327_", "_47329_",
    "_47330_", "_47331_", "_47332_", "_58397_",
    "_58398_", "_58429_", "_58430_", "_58431_",
    "_58444_", "_58572_", "_58573_", "eco__31027_",
    "eco__31029_", "eco__31030_", "eco__31031_", "eco__31032_",
    "eco__31033_", "eco__31165_", "eco__31166_", "eco__31167_",
    "eco__31168_", "eco__31170_", "eco__31171_", "eco__31181_",
    "eco__31200_", "eco__31204_", "eco__31207_", "eco__31210_",
    "eco__31211_", "eco__31214_", "eco__31215_", "eco__31216_",
    "eco__31217_", "eco__31218_", "eco__31219_", "eco__31220_",
    "eco__31221_", "eco__31222_", "eco__31224_", "eco__31226_",
    "eco__31227_", "eco__31228_", "eco__31229_", "eco__31231_",
    "eco__31232_", "eco__31234_", "eco__31235_", "eco__31236_",
    "eco__31237_", "eco__31242_", "eco__31249_", "eco__31252_",
    "eco__31268_", "eco__31269_", "eco__31270_", "eco__31271_",
    "eco__31272_", "eco__31273_", "eco__31274_", "eco__31275_",
    "eco__31276_", "eco__31277_", "eco__31278_", "eco__31279_",
    "eco__31283_", "eco__31284_", "eco__31285_", "eco__31286_",
    "eco__31287_", "eco__31288_", "eco__31289_", "eco__31290_",
    "eco__31291_", "eco__31292_", "eco__31293_", "eco__31294_",
    "eco__31295_", "eco__31296_", "eco__31297_", "eco__31299_",
    "eco__31300_", "eco__31301_", "eco__31464_", "eco__31465_",
    "eco__31466_", "eco__31470_", "eco__31471_", "eco__31938_",
    "eco__31946_", "eco__31948_", "eco__33738_", "eco__33791_",
    "eco__33883_", "eco__33884_", "eco__33885_", "eco__33908_",
    "eco__34736_", "eco__34737_", "eco__34738_", "eco__34739_",
    "eco__34740_", "eco__34741_", "eco__34742_", "eco__34743_",
    "eco__34744_", "eco__34745_", "eco__34746_", "eco__34747_",
    "eco__34748_", "eco__34749_", "eco__34750_", "eco__34751_",
    "eco__35121_", "eco__35122_", "eco__35137_", "eco__35142_",
    "eco__35349_", "eco__35351_", "eco__35353_", "eco__35355_",
    "eco__35356_", "eco__35361_", "eco__36025_", "eco__36028_",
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
    "eco__36090_", "eco__37052_", "eco__37053_", "eco__37054_",
    "eco__37055_", "eco__37056_", "eco__37057_", "eco__37058_",
    "eco__37059_", "eco__37060_", "eco__37061_", "eco__37062_",
    "eco__37063_", "eco__37064_", "eco__37065_", "eco__37066_",
    "eco__37067_", "eco__37068_", "eco__37069_", "eco__37070_",
    "eco__37071_", "eco__37072_", "eco__37073_", "eco__37074_",
    "eco__37075_", "eco__37076_", "eco__37077_", "eco__37078_",
    "eco__37079_", "eco__37080_", "eco__37081_", "eco__37091_",
    "eco__52671_", "eco__59637_", "eco__59639_", "eco__59667_",
    "eco__59668_", "eco__59669_", "eco__59670_", "eco__59671_",
    "eco__59672_", "eco__59673_", "eco__59674_", "eco__59675_",
    "eco__59676_", "eco__59677_", "eco__59678_", "eco__59680_",
    "eco__59681_", "eco__59682_", "eco__59683_", "eco__59684_",
    "eco__59685_", "eco__59686_", "eco__59687_", "eco__59688_",
    "eco__59691_", "eco__59692_", "eco__59693_", "eco__59694_",
    "eco__59695_", "eco__59696_", "eco__59697_", "eco__59698_",
    "eco__59699_", "eco__59700_", "eco__59701_", "eco__59702_",
    "eco__59704_", "eco__59705_", "eco__59706_", "eco__59707_",
    "eco__59708_", "eco__59709_", "eco__59711_", "eco__59712_",
    "eco__59713_", "eco__59714_", "eco__59715_", "eco__59716_",
    "eco__59717_", "eco__59718_", "eco__59722_", "eco__59727_",
    "eco__59729_", "eco__59731_", "eco__59733_", "eco__59734_",
    "eco__59735_", "eco__59736_", "eco__59737_", "eco__59738_",
    "eco__59739_", "eco__59740_", "eco__59741_", "eco__59742_",
    "eco__59743_", "eco__59744_", "eco__59745_", "eco__59746_",
    "eco__59747_", "eco__59748_", "eco__59749_", "eco__59750_",
    "eco__59751_", "eco__59752_", "eco__59753_", "eco__59754_",
    "eco__59755_", "eco__59756_", "eco__59757_", "eco__59758_",
    "eco__59759_", "eco__59760_", "eco__59761_", "eco__59762_",
    "eco__59763_", "eco__59764_", "eco__59765_", "eco__59766_",
    "eco__59767_", "eco__59768_", "eco__59769_", "eco__59770_",
    "eco__59771_", "eco__59772_", "eco__59773_", "eco__59774_",
    "eco__59775_", "eco__59776_", "eco__59777_", "eco__59778_",
    "eco__59779_", "eco__59780_", "eco__59781_", "eco__59782_",
    "eco__59783_", "eco__59784_", "eco__59785_", "eco__59786_",
    "eco__59787_", "eco__59788_", "eco__59926_", "eco__59927_",
    "eco__59928_", "eco__59929_", "eco__59930_", "eco__59931_",
    "eco__59932_", "eco__59933_", "eco__59934_", "eco__59935_",
    "eco__59936_", "eco__60197_", "eco__60199_", "eco__60201_",
    "eco__60202_", "eco__60203_", "eco__60205_", "eco__60206_",
    "eco__60207_", "eco__60209_", "eco__60210_", "eco__60211_",
    "eco__60213_", "eco__60214_", "eco__60215_", "eco__60217_",
    "eco__60219_", "eco__60221_", "eco__60222_", "eco__60223_",
    "eco__60224_", "eco__60225_", "eco__60226_", "eco__60227_",
    "eco__60228_", "eco__60230_", "eco__60232_", "eco__60233_",
    "eco__60234_", "eco__60236_", "eco__60238_", "eco__60239_",
    "eco__60240_", "eco__60241_", "eco__60242_", "eco__60243_",
    "eco__60244_", "eco__60246_", "eco__60247_", "eco__60248_",
    "eco__60249_", "eco__60250_", "eco__60251_", "eco__60252_",
    "eco__60253_", "eco__60255_", "eco__60256_", "eco__60257_",
    "eco__60258_", "eco__60259_", "eco__60260_", "eco__60261_",
    "eco__60262_", "eco__60263_", "eco__60264_", "fanout10841",
    "fanout10935", "fanout11044", "fanout11082", "fanout11122",
    "fanout11130", "fanout11183", "fanout11761", "fanout11762",
    "fanout11763", "fanout11764", "fanout11765", "fanout11766",
    "fanout11767", "fanout11768", "fanout11769", "fanout11770",
    "fanout11771", "fanout11772", "fanout8407", "fanout8513",
    "fanout8545", "load_slew11724", "rebuffer15319", "rebuffer15320",
    "rebuffer15321", "rebuffer15338", "rebuffer15358", "rebuffer1598",
    "rebuffer1600", "rebuffer1601", "rebuffer1603", "rebuffer1620",
    "rebuffer1916", "rebuffer2063", "rebuffer2071", "rebuffer2074",
    "rebuffer2079", "rebuffer2080", "rebuffer2081", "rebuffer2330",
    "rebuffer2335", "rebuffer2354", "rebuffer2355", "rebuffer2356",
    "rebuffer2370", "rebuffer2381", "rebuffer2507", "rebuffer2515",
    "rebuffer2522", "rebuffer2523", "rebuffer2524", "rebuffer2525",
    "rebuffer2553", "rebuffer2555", "rebuffer2660", "rebuffer2761",
    "rebuffer2767", "rebuffer2768", "rebuffer2839", "rebuffer2844",
    "rebuffer2858", "rebuffer2859", "rebuffer2860", "rebuffer2865",
    "rebuffer2910", "rebuffer2913", "rebuffer2916", "rebuffer2917",
    "rebuffer2941", "rebuffer2942", "rebuffer2943", "rebuffer2944",
    "rebuffer2945", "rebuffer2946", "rebuffer2947", "rebuffer2948",
    "rebuffer2949", "rebuffer5662", "rebuffer5671", "rebuffer5685",
    "rebuffer5695", "rebuffer5819", "rebuffer5941", "rebuffer5943",
    "rebuffer5979", "rebuffer6058", "rebuffer6065", "rebuffer6075",
    "rebuffer862", "rebuffer8725", "rebuffer8726", "rebuffer8729",
    "rebuffer8733", "rebuffer8845", "rebuffer8856", "rebuffer8857",
    "rebuffer8860", "rebuffer8864", "rebuffer8924", "rebuffer8925",
    "rebuffer8926", "rebuffer8927", "rebuffer8932", "rebuffer905",
    "remap9170", "remap9171", "remap9202", "remap9203",
    "remap9204", "remap9256", "remap9257", "remap9272",
    "remap9273", "remap9274", "remap9277", "remap9325",
    "remap9326", "remap9366", "remap9367", "remap9387",
    "u_host.accept_prev_q$_DFF_PP0_", "u_host.accept_q$_DFF_PP0_", "u_host.fabric_up_q$_DFF_PP0_", "u_host.lost_q*",
    # moved by the ECO
    "_30239_", "_30252_", "_30311_", "_30524_",
    "_33030_", "_35804_", "eco__31205_", "eco__35052_",
    "eco__36644_", "load_slew8149", "rebuffer1602", "rebuffer5607",
    "u_config.track_length_m1*", "u_lane*", "u_loop.error_a_q*", "u_loop.error_p_q*",
]
reason = "the ECO removes the registers of the lost-word count and the logic that fed only the changed registers, and the legalizer shifted 24 cells around those that the repair upsized or added"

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

# the ECO's own bounds on what it adds and moves; the frequency discriminator's
# registers and the loop filter's rebuilt error steps bring the flow's count of added
# cells to about 5,300
[[goal]]
figure = "cells_added"
max = 5600

[[goal]]
figure = "cells_moved"
max = 60

# the outline frozen with the derivative's RTL
[[goal]]
figure = "die_width_um"
min = 1900.12
max = 1900.32

[[goal]]
figure = "die_height_um"
min = 1357.2
max = 1357.4
