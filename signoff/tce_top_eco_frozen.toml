# written by 'make eco-frozen' (flow/eco/frozen_except.py) from the ECO layout's report
[frozen]
start = "build/tce_top/finish/tce_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO drives each port and bank's grant from the new allocation logic and removes the 610 cells of the release 1.0 spine that no longer drive anything, and legalizing the new and resized cells moved 281 neighbours; no other cell of the routed release 1.0 top moves"
except = [
  # removed: the released allocation logic behind the grants and its buffers (610 cells)
  "_15176_",
  "_15179_",
  "_15180_",
  "_15181_",
  "_15185_",
  "_15187_",
  "_15191_",
  "_15192_",
  "_15194_",
  "_15195_",
  "_15200_",
  "_15202_",
  "_15203_",
  "_15204_",
  "_15205_",
  "_15206_",
  "_15210_",
  "_15213_",
  "_15214_",
  "_15215_",
  "_15219_",
  "_15223_",
  "_15224_",
  "_15225_",
  "_15227_",
  "_15228_",
  "_15229_",
  "_15230_",
  "_15231_",
  "_15232_",
  "_15234_",
  "_15235_",
  "_15237_",
  "_15238_",
  "_15241_",
  "_15242_",
  "_15243_",
  "_15244_",
  "_15246_",
  "_15247_",
  "_15248_",
  "_15250_",
  "_15251_",
  "_15254_",
  "_15256_",
  "_15257_",
  "_15258_",
  "_15260_",
  "_15262_",
  "_15263_",
  "_15264_",
  "_15266_",
  "_15268_",
  "_15269_",
  "_15270_",
  "_15271_",
  "_15272_",
  "_15273_",
  "_15274_",
  "_15277_",
  "_15278_",
  "_15279_",
  "_15280_",
  "_15281_",
  "_15282_",
  "_15284_",
  "_15285_",
  "_15286_",
  "_15287_",
  "_15288_",
  "_15289_",
  "_15290_",
  "_15291_",
  "_15292_",
  "_15294_",
  "_15295_",
  "_15296_",
  "_15297_",
  "_15298_",
  "_15299_",
  "_15300_",
  "_15301_",
  "_15302_",
  "_15312_",
  "_15313_",
  "_15314_",
  "_15315_",
  "_15316_",
  "_15317_",
  "_15318_",
  "_15319_",
  "_15320_",
  "_15321_",
  "_15322_",
  "_15323_",
  "_15324_",
  "_15325_",
  "_15326_",
  "_15327_",
  "_15328_",
  "_15329_",
  "_15331_",
  "_15332_",
  "_15333_",
  "_15335_",
  "_15336_",
  "_15337_",
  "_15338_",
  "_15339_",
  "_15340_",
  "_15341_",
  "_15343_",
  "_15345_",
  "_15346_",
  "_15347_",
  "_15348_",
  "_15349_",
  "_15350_",
  "_15353_",
  "_15354_",
  "_15355_",
  "_15356_",
  "_15357_",
  "_15358_",
  "_15359_",
  "_15360_",
  "_15361_",
  "_15362_",
  "_15363_",
  "_15364_",
  "_15365_",
  "_15366_",
  "_15368_",
  "_15369_",
  "_15370_",
  "_15371_",
  "_15372_",
  "_15373_",
  "_15374_",
  "_15375_",
  "_15376_",
  "_15377_",
  "_15378_",
  "_15379_",
  "_15381_",
  "_15382_",
  "_15383_",
  "_15384_",
  "_15386_",
  "_15388_",
  "_15390_",
  "_15393_",
  "_15394_",
  "_15395_",
  "_15396_",
  "_15397_",
  "_15398_",
  "_15400_",
  "_15402_",
  "_15403_",
  "_15404_",
  "_15405_",
  "_15406_",
  "_15407_",
  "_15408_",
  "_15409_",
  "_15410_",
  "_15641_",
  "_15642_",
  "_15652_",
  "_15653_",
  "_15654_",
  "_15655_",
  "_15656_",
  "_15657_",
  "_15665_",
  "_15666_",
  "_15667_",
  "_15668_",
  "_15669_",
  "_15670_",
  "_15671_",
  "_15672_",
  "_15673_",
  "_15679_",
  "_15680_",
  "_15686_",
  "_15687_",
  "_15688_",
  "_15689_",
  "_15690_",
  "_15691_",
  "_15692_",
  "_15701_",
  "_15703_",
  "_15707_",
  "_15708_",
  "_15711_",
  "_15712_",
  "_15713_",
  "_15864_",
  "_15866_",
  "_15868_",
  "_15869_",
  "_15870_",
  "_15871_",
  "_16029_",
  "_16030_",
  "_16031_",
  "_16032_",
  "_16033_",
  "_16034_",
  "_16754_",
  "_16755_",
  "_16756_",
  "_17010_",
  "_17011_",
  "_17012_",
  "_17013_",
  "_17296_",
  "_17297_",
  "_17580_",
  "_17581_",
  "_17582_",
  "_17940_",
  "_17941_",
  "_17942_",
  "_17944_",
  "_17945_",
  "_17946_",
  "_17947_",
  "_17949_",
  "_17950_",
  "_17951_",
  "_17955_",
  "_17958_",
  "_17959_",
  "_17961_",
  "_17964_",
  "_17965_",
  "_17967_",
  "_17968_",
  "_17970_",
  "_17971_",
  "_17972_",
  "_17974_",
  "_17976_",
  "_17977_",
  "_17979_",
  "_17982_",
  "_17985_",
  "_17986_",
  "_17988_",
  "_17990_",
  "_17991_",
  "_17992_",
  "_17994_",
  "_17995_",
  "_17997_",
  "_17998_",
  "_18000_",
  "_18001_",
  "_18003_",
  "_18005_",
  "_18007_",
  "_18010_",
  "_18011_",
  "_18013_",
  "_18014_",
  "_18018_",
  "_18019_",
  "_18021_",
  "_18022_",
  "_18024_",
  "_18025_",
  "_18027_",
  "_18029_",
  "_18030_",
  "_18032_",
  "_18034_",
  "_18035_",
  "_18037_",
  "_18038_",
  "_18040_",
  "_18041_",
  "_18043_",
  "_18044_",
  "_18046_",
  "_18047_",
  "_18049_",
  "_18050_",
  "_18052_",
  "_18053_",
  "_18055_",
  "_18057_",
  "_18060_",
  "_18061_",
  "_18063_",
  "_18064_",
  "_18066_",
  "_18068_",
  "_18069_",
  "_18071_",
  "_18072_",
  "_18074_",
  "_18077_",
  "_18078_",
  "_18080_",
  "_18082_",
  "_18083_",
  "_18085_",
  "_18089_",
  "_18090_",
  "_18092_",
  "_18093_",
  "_18095_",
  "_18099_",
  "_18100_",
  "_18102_",
  "_18104_",
  "_18105_",
  "_18107_",
  "_18109_",
  "_18111_",
  "_18113_",
  "_18115_",
  "_18117_",
  "_18119_",
  "_18123_",
  "_18124_",
  "_18126_",
  "_18128_",
  "_18130_",
  "_18133_",
  "_18134_",
  "_18135_",
  "_18136_",
  "_18870_",
  "_18871_",
  "_18872_",
  "_19040_",
  "_19041_",
  "_19042_",
  "_19139_",
  "_19140_",
  "_19141_",
  "_19424_",
  "_19425_",
  "_19426_",
  "_19427_",
  "_19428_",
  "_19430_",
  "_19431_",
  "_19433_",
  "_19434_",
  "_19437_",
  "_19438_",
  "_19439_",
  "_19441_",
  "_19442_",
  "_19445_",
  "_19446_",
  "_19447_",
  "_19449_",
  "_19450_",
  "_19453_",
  "_19454_",
  "_19457_",
  "_19458_",
  "_19461_",
  "_19462_",
  "_19463_",
  "_19465_",
  "_19466_",
  "_19467_",
  "_19469_",
  "_19470_",
  "_19471_",
  "_19473_",
  "_19475_",
  "_19476_",
  "_19477_",
  "_19479_",
  "_19480_",
  "_19481_",
  "_19483_",
  "_19484_",
  "_19486_",
  "_19487_",
  "_19488_",
  "_19490_",
  "_19491_",
  "_19493_",
  "_19494_",
  "_19495_",
  "_19497_",
  "_19498_",
  "_19499_",
  "_19501_",
  "_19502_",
  "_19504_",
  "_19505_",
  "_19507_",
  "_19508_",
  "_19509_",
  "_19511_",
  "_19512_",
  "_19515_",
  "_19516_",
  "_19519_",
  "_19520_",
  "_19523_",
  "_19524_",
  "_19526_",
  "_19527_",
  "_19529_",
  "_19530_",
  "_19531_",
  "_19533_",
  "_19534_",
  "_19535_",
  "_19536_",
  "_19538_",
  "_19540_",
  "_19541_",
  "_19542_",
  "_19543_",
  "_19545_",
  "_19547_",
  "_19548_",
  "_19549_",
  "_19551_",
  "_19552_",
  "_19553_",
  "_19555_",
  "_19556_",
  "_19557_",
  "_19559_",
  "_19560_",
  "_19562_",
  "_19563_",
  "_19564_",
  "_19565_",
  "_19567_",
  "_19569_",
  "_19570_",
  "_19571_",
  "_19573_",
  "_19574_",
  "_19575_",
  "_19577_",
  "_19578_",
  "_19579_",
  "_19581_",
  "_19582_",
  "_19583_",
  "_19585_",
  "_19586_",
  "_19587_",
  "_19589_",
  "_19590_",
  "_19591_",
  "_19593_",
  "_19594_",
  "_19595_",
  "_19597_",
  "_19598_",
  "_19599_",
  "_19601_",
  "_19602_",
  "_19604_",
  "_19605_",
  "_19607_",
  "_19608_",
  "_19609_",
  "_19611_",
  "_19613_",
  "_19614_",
  "_19616_",
  "_19617_",
  "_19618_",
  "_19620_",
  "_19622_",
  "_19623_",
  "_19625_",
  "_19626_",
  "_19627_",
  "_19629_",
  "_19630_",
  "_19631_",
  "_19633_",
  "_19634_",
  "_19635_",
  "_19637_",
  "_19638_",
  "_19639_",
  "_19641_",
  "_19643_",
  "_19646_",
  "_19647_",
  "_19648_",
  "_19650_",
  "_19651_",
  "_19654_",
  "_19655_",
  "_19656_",
  "_19658_",
  "_19661_",
  "_19664_",
  "_19665_",
  "_19667_",
  "_19668_",
  "_19671_",
  "_19674_",
  "_20383_",
  "_20384_",
  "_20385_",
  "_20386_",
  "_20463_",
  "_20465_",
  "_20543_",
  "_20544_",
  "_20545_",
  "_20670_",
  "_21614_",
  "_21615_",
  "_21762_",
  "_21763_",
  "_21892_",
  "_21893_",
  "_21894_",
  "_22005_",
  "_22006_",
  "_22007_",
  "_24252_",
  "_24253_",
  "_24254_",
  "_24255_",
  "_24256_",
  "_24257_",
  "_24258_",
  "_24259_",
  "_24260_",
  "_24265_",
  "_24332_",
  "_24394_",
  "_24395_",
  "_24396_",
  "_24400_",
  "_24462_",
  "_24619_",
  "_24620_",
  "_24621_",
  "_24622_",
  "_24623_",
  "_24624_",
  "_24625_",
  "_24626_",
  "_24627_",
  "_24628_",
  "_24629_",
  "_24630_",
  "_24631_",
  "_24632_",
  "_24633_",
  "_24644_",
  "_24647_",
  "_24650_",
  "_24653_",
  "_24656_",
  "_24657_",
  "_24660_",
  "_24663_",
  "_24666_",
  "_24669_",
  "_24672_",
  "_24675_",
  "_24676_",
  "_24679_",
  "_24682_",
  "_24685_",
  "_24688_",
  "_24689_",
  "_24692_",
  "rebuffer1899",
  "rebuffer1901",
  "rebuffer1946",
  "rebuffer1947",
  "rebuffer1949",
  "rebuffer1955",
  "rebuffer1957",
  "rebuffer1958",
  "rebuffer2047",
  "rebuffer2049",
  "rebuffer2052",
  "rebuffer2053",
  "rebuffer2165",
  "rebuffer2166",
  "rebuffer2167",
  "rebuffer2181",
  "rebuffer2277",
  "rebuffer2278",
  "rebuffer3002",
  "rebuffer3035",
  "rebuffer3036",
  "rebuffer3037",
  "rebuffer3080",
  "rebuffer3084",
  "rebuffer3339",
  "rebuffer3340",
  # moved: neighbours of new and resized cells, legalized on their rows (281 cells)
  "_14790_",
  "_15016_",
  "_15031_",
  "_15045_",
  "_15048_",
  "_15052_",
  "_15054_",
  "_15060_",
  "_15061_",
  "_15067_",
  "_15081_",
  "_15098_",
  "_15101_",
  "_15189_",
  "_15211_",
  "_15249_",
  "_15283_",
  "_15293_",
  "_15392_",
  "_15647_",
  "_15649_",
  "_15702_",
  "_15709_",
  "_15710_",
  "_15715_",
  "_15717_",
  "_15719_",
  "_15865_",
  "_15867_",
  "_15878_",
  "_15880_",
  "_16027_",
  "_16035_",
  "_16038_",
  "_16039_",
  "_16186_",
  "_16191_",
  "_16535_",
  "_16583_",
  "_17300_",
  "_17585_",
  "_17711_",
  "_17718_",
  "_17939_",
  "_18138_",
  "_18140_",
  "_18362_",
  "_18812_",
  "_18875_",
  "_18876_",
  "_19044_",
  "_19047_",
  "_19143_",
  "_19219_",
  "_19423_",
  "_19676_",
  "_19678_",
  "_19681_",
  "_20389_",
  "_20672_",
  "_20901_",
  "_20903_",
  "_21203_",
  "_21363_",
  "_21613_",
  "_24348_",
  "_24436_",
  "_24781_",
  "hold4144",
  "hold4151",
  "hold4370",
  "hold4453",
  "hold4501",
  "input83",
  "load_slew3186",
  "load_slew3187",
  "rebuffer1541",
  "rebuffer1659",
  "rebuffer1720",
  "rebuffer1783",
  "rebuffer1789",
  "rebuffer1856",
  "rebuffer1912",
  "rebuffer1932",
  "rebuffer1940",
  "rebuffer1942",
  "rebuffer1954",
  "rebuffer1968",
  "rebuffer1969",
  "rebuffer1990",
  "rebuffer1992",
  "rebuffer1996",
  "rebuffer2028",
  "rebuffer2036",
  "rebuffer2038",
  "rebuffer2042",
  "rebuffer2064",
  "rebuffer2065",
  "rebuffer2070",
  "rebuffer2084",
  "rebuffer2085",
  "rebuffer2090",
  "rebuffer2115",
  "rebuffer2127",
  "rebuffer2129",
  "rebuffer2153",
  "rebuffer2155",
  "rebuffer2160",
  "rebuffer2168",
  "rebuffer2192",
  "rebuffer2197",
  "rebuffer2203",
  "rebuffer2204",
  "rebuffer2213",
  "rebuffer2235",
  "rebuffer2238",
  "rebuffer2282",
  "rebuffer2283",
  "rebuffer2285",
  "rebuffer2286",
  "rebuffer2314",
  "rebuffer2315",
  "rebuffer2326",
  "rebuffer2329",
  "rebuffer2346",
  "rebuffer2352",
  "rebuffer2355",
  "rebuffer2363",
  "rebuffer2370",
  "rebuffer2377",
  "rebuffer2394",
  "rebuffer2412",
  "rebuffer2413",
  "rebuffer2421",
  "rebuffer2428",
  "rebuffer2430",
  "rebuffer2435",
  "rebuffer2437",
  "rebuffer2438",
  "rebuffer2439",
  "rebuffer2461",
  "rebuffer2534",
  "rebuffer2701",
  "rebuffer2751",
  "rebuffer2784",
  "rebuffer3005",
  "rebuffer3008",
  "rebuffer3018",
  "rebuffer3024",
  "rebuffer3044",
  "rebuffer3050",
  "rebuffer3052",
  "rebuffer3054",
  "rebuffer3065",
  "rebuffer3071",
  "rebuffer3076",
  "rebuffer3082",
  "rebuffer3085",
  "rebuffer3094",
  "rebuffer3095",
  "rebuffer3110",
  "rebuffer3131",
  "rebuffer3137",
  "rebuffer3138",
  "rebuffer3144",
  "rebuffer3146",
  "rebuffer3147",
  "rebuffer3164",
  "rebuffer3171",
  "rebuffer3177",
  "rebuffer3178",
  "rebuffer3260",
  "rebuffer3334",
  "rebuffer3341",
  "rebuffer3344",
  "rebuffer3346",
  "rebuffer3364",
  "rebuffer3369",
  "rebuffer3371",
  "rebuffer3372",
  "rebuffer3376",
  "rebuffer3392",
  "rebuffer3402",
  "rebuffer3403",
  "rebuffer3405",
  "rebuffer3408",
  "rebuffer3412",
  "rebuffer3415",
  "rebuffer3451",
  "rebuffer3488",
  "rebuffer3536",
  "rebuffer3552",
  "rebuffer3572",
  "rebuffer3598",
  "rebuffer3599",
  "rebuffer3606",
  "rebuffer3609",
  "rebuffer3614",
  "rebuffer3627",
  "rebuffer3637",
  "rebuffer3638",
  "rebuffer3649",
  "rebuffer3679",
  "rebuffer3680",
  "rebuffer3691",
  "rebuffer3727",
  "rebuffer3728",
  "u_spine.g_port[0].u_ingress.count[1]$_SDFF_PP0_",
  "u_spine.g_port[0].u_ingress.count[5]$_SDFF_PP0_",
  "u_spine.g_port[0].u_ingress.count[6]$_SDFF_PP0_",
  "u_spine.g_port[0].u_ingress.port_data[46]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.port_data[61]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.port_data[62]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.port_valid$_SDFF_PP0_",
  "u_spine.g_port[0].u_ingress.second_entry[143]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[154]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[155]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[164]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[166]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[168]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[171]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[172]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[176]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[177]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[178]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[201]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[202]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[205]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[206]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.count[0]$_SDFF_PP0_",
  "u_spine.g_port[1].u_ingress.count[1]$_SDFF_PP0_",
  "u_spine.g_port[1].u_ingress.count[3]$_SDFF_PP0_",
  "u_spine.g_port[1].u_ingress.order_count[0]$_SDFF_PP0_",
  "u_spine.g_port[1].u_ingress.order_entry[1]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.port_data[59]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.port_data[60]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.port_valid$_SDFF_PP0_",
  "u_spine.g_port[1].u_ingress.queue_data[139]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.queue_data[24]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.second_entry[235]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.second_entry[243]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.second_entry[272]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.count[0]$_SDFF_PP0_",
  "u_spine.g_port[2].u_ingress.count[1]$_SDFF_PP0_",
  "u_spine.g_port[2].u_ingress.count[2]$_SDFF_PP0_",
  "u_spine.g_port[2].u_ingress.count[3]$_SDFF_PP0_",
  "u_spine.g_port[2].u_ingress.count[7]$_SDFF_PP0_",
  "u_spine.g_port[2].u_ingress.order_entry[1]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.port_data[59]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.port_data[60]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.port_valid$_SDFF_PP0_",
  "u_spine.g_port[2].u_ingress.second_entry[171]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[188]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[201]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[220]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.count[2]$_SDFF_PP0_",
  "u_spine.g_port[3].u_ingress.count[3]$_SDFF_PP0_",
  "u_spine.g_port[3].u_ingress.count[4]$_SDFF_PP0_",
  "u_spine.g_port[3].u_ingress.port_data[59]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.port_data[60]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.port_valid$_SDFF_PP0_",
  "u_spine.g_port[3].u_ingress.second_entry[104]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[105]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[131]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[132]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[134]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[169]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[170]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[181]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[188]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[192]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[202]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[203]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[204]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[243]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[247]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[33]$_DFFE_PP_",
  "u_spine.u_arbiter.bank_op_valid[1]$_SDFF_PP0_",
  "u_spine.u_arbiter.bank_pointer[0]$_SDFFE_PP0P_",
  "u_spine.u_arbiter.bank_pointer[3]$_SDFFE_PP0P_",
  "u_spine.u_ring_node.frame_data[10]$_SDFFE_PP0P_",
]
