# written by 'make eco-frozen' (flow/eco/frozen_except.py) from the ECO layout's report
[frozen]
start = "build/tce_top/finish/tce_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO drives each port and bank's grant from the new allocation logic and removes the 524 cells of the release 1.0 spine that no longer drive anything, and legalizing the new and resized cells moved 434 neighbours; no other cell of the routed release 1.0 top moves"
except = [
  # removed: the released allocation logic behind the grants and its buffers (524 cells)
  "_15063_",
  "_15122_",
  "_15176_",
  "_15179_",
  "_15180_",
  "_15187_",
  "_15192_",
  "_15194_",
  "_15195_",
  "_15200_",
  "_15202_",
  "_15203_",
  "_15204_",
  "_15205_",
  "_15206_",
  "_15218_",
  "_15219_",
  "_15223_",
  "_15224_",
  "_15229_",
  "_15230_",
  "_15231_",
  "_15232_",
  "_15235_",
  "_15237_",
  "_15238_",
  "_15242_",
  "_15244_",
  "_15246_",
  "_15247_",
  "_15248_",
  "_15250_",
  "_15251_",
  "_15254_",
  "_15256_",
  "_15257_",
  "_15260_",
  "_15262_",
  "_15263_",
  "_15264_",
  "_15266_",
  "_15268_",
  "_15269_",
  "_15271_",
  "_15272_",
  "_15273_",
  "_15274_",
  "_15279_",
  "_15280_",
  "_15281_",
  "_15282_",
  "_15284_",
  "_15285_",
  "_15286_",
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
  "_17953_",
  "_17955_",
  "_17958_",
  "_17961_",
  "_17964_",
  "_17967_",
  "_17970_",
  "_17971_",
  "_17972_",
  "_17976_",
  "_17979_",
  "_17982_",
  "_17985_",
  "_17986_",
  "_17990_",
  "_17991_",
  "_17992_",
  "_17994_",
  "_17997_",
  "_18000_",
  "_18001_",
  "_18003_",
  "_18007_",
  "_18010_",
  "_18013_",
  "_18014_",
  "_18018_",
  "_18021_",
  "_18024_",
  "_18025_",
  "_18029_",
  "_18030_",
  "_18034_",
  "_18037_",
  "_18040_",
  "_18043_",
  "_18046_",
  "_18049_",
  "_18052_",
  "_18053_",
  "_18057_",
  "_18060_",
  "_18063_",
  "_18064_",
  "_18068_",
  "_18071_",
  "_18074_",
  "_18077_",
  "_18078_",
  "_18082_",
  "_18083_",
  "_18085_",
  "_18089_",
  "_18092_",
  "_18093_",
  "_18095_",
  "_18099_",
  "_18100_",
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
  "_18135_",
  "_18136_",
  "_18871_",
  "_18872_",
  "_19040_",
  "_19041_",
  "_19042_",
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
  "_19441_",
  "_19442_",
  "_19445_",
  "_19446_",
  "_19449_",
  "_19450_",
  "_19453_",
  "_19454_",
  "_19457_",
  "_19458_",
  "_19461_",
  "_19462_",
  "_19465_",
  "_19466_",
  "_19469_",
  "_19470_",
  "_19471_",
  "_19475_",
  "_19476_",
  "_19479_",
  "_19480_",
  "_19483_",
  "_19486_",
  "_19487_",
  "_19490_",
  "_19491_",
  "_19493_",
  "_19494_",
  "_19497_",
  "_19498_",
  "_19501_",
  "_19502_",
  "_19504_",
  "_19505_",
  "_19507_",
  "_19508_",
  "_19511_",
  "_19512_",
  "_19515_",
  "_19516_",
  "_19519_",
  "_19520_",
  "_19523_",
  "_19526_",
  "_19527_",
  "_19529_",
  "_19530_",
  "_19531_",
  "_19533_",
  "_19534_",
  "_19535_",
  "_19536_",
  "_19540_",
  "_19541_",
  "_19542_",
  "_19543_",
  "_19547_",
  "_19548_",
  "_19551_",
  "_19552_",
  "_19555_",
  "_19556_",
  "_19559_",
  "_19560_",
  "_19562_",
  "_19563_",
  "_19564_",
  "_19565_",
  "_19569_",
  "_19570_",
  "_19573_",
  "_19574_",
  "_19577_",
  "_19578_",
  "_19581_",
  "_19582_",
  "_19585_",
  "_19586_",
  "_19589_",
  "_19590_",
  "_19591_",
  "_19593_",
  "_19594_",
  "_19597_",
  "_19598_",
  "_19601_",
  "_19602_",
  "_19604_",
  "_19605_",
  "_19607_",
  "_19608_",
  "_19611_",
  "_19613_",
  "_19614_",
  "_19616_",
  "_19617_",
  "_19618_",
  "_19622_",
  "_19623_",
  "_19625_",
  "_19626_",
  "_19629_",
  "_19630_",
  "_19633_",
  "_19634_",
  "_19637_",
  "_19638_",
  "_19641_",
  "_19643_",
  "_19646_",
  "_19647_",
  "_19648_",
  "_19650_",
  "_19651_",
  "_19654_",
  "_19655_",
  "_19658_",
  "_19661_",
  "_19662_",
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
  # moved: neighbours of new and resized cells, legalized on their rows (434 cells)
  "_14865_",
  "_14940_",
  "_15029_",
  "_15031_",
  "_15032_",
  "_15039_",
  "_15046_",
  "_15056_",
  "_15057_",
  "_15059_",
  "_15060_",
  "_15061_",
  "_15064_",
  "_15066_",
  "_15067_",
  "_15074_",
  "_15082_",
  "_15085_",
  "_15086_",
  "_15088_",
  "_15090_",
  "_15093_",
  "_15097_",
  "_15098_",
  "_15099_",
  "_15109_",
  "_15116_",
  "_15183_",
  "_15190_",
  "_15199_",
  "_15201_",
  "_15217_",
  "_15220_",
  "_15221_",
  "_15226_",
  "_15227_",
  "_15236_",
  "_15239_",
  "_15240_",
  "_15252_",
  "_15259_",
  "_15265_",
  "_15275_",
  "_15276_",
  "_15278_",
  "_15293_",
  "_15344_",
  "_15345_",
  "_15369_",
  "_15381_",
  "_15392_",
  "_15399_",
  "_15401_",
  "_15402_",
  "_15412_",
  "_15413_",
  "_15446_",
  "_15510_",
  "_15643_",
  "_15647_",
  "_15649_",
  "_15658_",
  "_15704_",
  "_15710_",
  "_15719_",
  "_15865_",
  "_15872_",
  "_15878_",
  "_15880_",
  "_16028_",
  "_16035_",
  "_16036_",
  "_16038_",
  "_16039_",
  "_16186_",
  "_16535_",
  "_16583_",
  "_17300_",
  "_17713_",
  "_17718_",
  "_18138_",
  "_18140_",
  "_18141_",
  "_18358_",
  "_18359_",
  "_18577_",
  "_18812_",
  "_18837_",
  "_18846_",
  "_18876_",
  "_19139_",
  "_19143_",
  "_19675_",
  "_19676_",
  "_19677_",
  "_19678_",
  "_20117_",
  "_20120_",
  "_20241_",
  "_20253_",
  "_20389_",
  "_20462_",
  "_20464_",
  "_20672_",
  "_20752_",
  "_20757_",
  "_20901_",
  "_20902_",
  "_20904_",
  "_21202_",
  "_21363_",
  "_21613_",
  "_21621_",
  "_24344_",
  "_24345_",
  "_24348_",
  "_24584_",
  "hold4144",
  "hold4468",
  "hold4498",
  "hold4501",
  "input83",
  "load_slew3187",
  "rebuffer1541",
  "rebuffer1545",
  "rebuffer1659",
  "rebuffer1783",
  "rebuffer1789",
  "rebuffer1856",
  "rebuffer1890",
  "rebuffer1913",
  "rebuffer1932",
  "rebuffer1940",
  "rebuffer1942",
  "rebuffer1960",
  "rebuffer1968",
  "rebuffer1969",
  "rebuffer1990",
  "rebuffer1992",
  "rebuffer1996",
  "rebuffer2002",
  "rebuffer2012",
  "rebuffer2036",
  "rebuffer2038",
  "rebuffer2042",
  "rebuffer2064",
  "rebuffer2065",
  "rebuffer2070",
  "rebuffer2083",
  "rebuffer2085",
  "rebuffer2090",
  "rebuffer2098",
  "rebuffer2115",
  "rebuffer2127",
  "rebuffer2129",
  "rebuffer2153",
  "rebuffer2155",
  "rebuffer2168",
  "rebuffer2178",
  "rebuffer2190",
  "rebuffer2192",
  "rebuffer2197",
  "rebuffer2203",
  "rebuffer2204",
  "rebuffer2209",
  "rebuffer2213",
  "rebuffer2235",
  "rebuffer2238",
  "rebuffer2272",
  "rebuffer2282",
  "rebuffer2283",
  "rebuffer2286",
  "rebuffer2309",
  "rebuffer2312",
  "rebuffer2314",
  "rebuffer2315",
  "rebuffer2329",
  "rebuffer2337",
  "rebuffer2344",
  "rebuffer2352",
  "rebuffer2354",
  "rebuffer2355",
  "rebuffer2363",
  "rebuffer2370",
  "rebuffer2377",
  "rebuffer2394",
  "rebuffer2395",
  "rebuffer2412",
  "rebuffer2413",
  "rebuffer2418",
  "rebuffer2421",
  "rebuffer2428",
  "rebuffer2430",
  "rebuffer2431",
  "rebuffer2435",
  "rebuffer2437",
  "rebuffer2438",
  "rebuffer2439",
  "rebuffer2461",
  "rebuffer2478",
  "rebuffer2519",
  "rebuffer2678",
  "rebuffer2680",
  "rebuffer2701",
  "rebuffer2751",
  "rebuffer2784",
  "rebuffer2943",
  "rebuffer2962",
  "rebuffer2998",
  "rebuffer3005",
  "rebuffer3008",
  "rebuffer3013",
  "rebuffer3024",
  "rebuffer3028",
  "rebuffer3050",
  "rebuffer3051",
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
  "rebuffer3141",
  "rebuffer3144",
  "rebuffer3146",
  "rebuffer3147",
  "rebuffer3164",
  "rebuffer3171",
  "rebuffer3177",
  "rebuffer3178",
  "rebuffer3260",
  "rebuffer3341",
  "rebuffer3344",
  "rebuffer3364",
  "rebuffer3369",
  "rebuffer3370",
  "rebuffer3371",
  "rebuffer3372",
  "rebuffer3376",
  "rebuffer3400",
  "rebuffer3402",
  "rebuffer3403",
  "rebuffer3405",
  "rebuffer3408",
  "rebuffer3409",
  "rebuffer3412",
  "rebuffer3415",
  "rebuffer3451",
  "rebuffer3572",
  "rebuffer3609",
  "rebuffer3614",
  "rebuffer3636",
  "rebuffer3649",
  "rebuffer3679",
  "rebuffer3680",
  "rebuffer3687",
  "rebuffer3727",
  "rebuffer3728",
  "u_spine.g_port[0].u_ingress.count[0]$_SDFF_PP0_",
  "u_spine.g_port[0].u_ingress.count[1]$_SDFF_PP0_",
  "u_spine.g_port[0].u_ingress.count[3]$_SDFF_PP0_",
  "u_spine.g_port[0].u_ingress.count[5]$_SDFF_PP0_",
  "u_spine.g_port[0].u_ingress.order_count[0]$_SDFF_PP0_",
  "u_spine.g_port[0].u_ingress.order_count[2]$_SDFF_PP0_",
  "u_spine.g_port[0].u_ingress.order_count[3]$_SDFF_PP0_",
  "u_spine.g_port[0].u_ingress.port_data[46]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.port_data[60]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.port_data[61]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.port_data[62]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.port_valid$_SDFF_PP0_",
  "u_spine.g_port[0].u_ingress.queue_data[203]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.queue_data[209]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.queue_data[267]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.queue_data[279]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.queue_data[68]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[105]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[110]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[112]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[116]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[127]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[129]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[132]$_DFFE_PP_",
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
  "u_spine.g_port[0].u_ingress.second_entry[206]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[233]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[236]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[246]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[256]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[257]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[276]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[45]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[47]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[82]$_DFFE_PP_",
  "u_spine.g_port[0].u_ingress.second_entry[95]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.count[0]$_SDFF_PP0_",
  "u_spine.g_port[1].u_ingress.count[1]$_SDFF_PP0_",
  "u_spine.g_port[1].u_ingress.count[2]$_SDFF_PP0_",
  "u_spine.g_port[1].u_ingress.count[4]$_SDFF_PP0_",
  "u_spine.g_port[1].u_ingress.count[5]$_SDFF_PP0_",
  "u_spine.g_port[1].u_ingress.count[6]$_SDFF_PP0_",
  "u_spine.g_port[1].u_ingress.order_count[0]$_SDFF_PP0_",
  "u_spine.g_port[1].u_ingress.order_count[3]$_SDFF_PP0_",
  "u_spine.g_port[1].u_ingress.order_entry[14]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.order_entry[1]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.order_entry[9]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.port_data[59]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.port_data[60]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.port_valid$_SDFF_PP0_",
  "u_spine.g_port[1].u_ingress.queue_data[138]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.queue_data[208]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.queue_data[209]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.queue_data[238]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.queue_data[24]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.queue_data[252]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.queue_data[278]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.queue_data[78]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.queue_data[91]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.second_entry[163]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.second_entry[172]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.second_entry[175]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.second_entry[178]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.second_entry[243]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.second_entry[253]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.second_entry[272]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.second_entry[63]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.second_entry[64]$_DFFE_PP_",
  "u_spine.g_port[1].u_ingress.second_entry[86]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.count[0]$_SDFF_PP0_",
  "u_spine.g_port[2].u_ingress.count[1]$_SDFF_PP0_",
  "u_spine.g_port[2].u_ingress.count[2]$_SDFF_PP0_",
  "u_spine.g_port[2].u_ingress.count[3]$_SDFF_PP0_",
  "u_spine.g_port[2].u_ingress.count[4]$_SDFF_PP0_",
  "u_spine.g_port[2].u_ingress.count[6]$_SDFF_PP0_",
  "u_spine.g_port[2].u_ingress.order_count[0]$_SDFF_PP0_",
  "u_spine.g_port[2].u_ingress.order_count[1]$_SDFF_PP0_",
  "u_spine.g_port[2].u_ingress.order_entry[0]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.order_entry[1]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.port_valid$_SDFF_PP0_",
  "u_spine.g_port[2].u_ingress.queue_data[106]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.queue_data[112]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.queue_data[117]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.queue_data[138]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.queue_data[278]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.queue_data[68]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[101]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[111]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[124]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[143]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[163]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[164]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[171]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[176]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[179]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[188]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[201]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[220]$_DFFE_PP_",
  "u_spine.g_port[2].u_ingress.second_entry[99]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.count[3]$_SDFF_PP0_",
  "u_spine.g_port[3].u_ingress.count[4]$_SDFF_PP0_",
  "u_spine.g_port[3].u_ingress.order_count[0]$_SDFF_PP0_",
  "u_spine.g_port[3].u_ingress.order_count[3]$_SDFF_PP0_",
  "u_spine.g_port[3].u_ingress.order_entry[0]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.order_entry[1]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.port_data[59]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.port_valid$_SDFF_PP0_",
  "u_spine.g_port[3].u_ingress.queue_data[110]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.queue_data[121]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.queue_data[133]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.queue_data[138]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.queue_data[139]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.queue_data[208]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.queue_data[278]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.queue_data[68]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.queue_data[69]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.queue_data[8]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[104]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[126]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[127]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[128]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[131]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[132]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[134]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[169]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[170]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[181]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[187]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[188]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[197]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[202]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[203]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[204]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[219]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[241]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[243]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[247]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[260]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[33]$_DFFE_PP_",
  "u_spine.g_port[3].u_ingress.second_entry[4]$_DFFE_PP_",
  "u_spine.u_arbiter.bank_op_data[121]$_DFFE_PP_",
  "u_spine.u_arbiter.bank_op_data[128]$_DFFE_PP_",
  "u_spine.u_arbiter.bank_op_data[130]$_DFFE_PP_",
  "u_spine.u_arbiter.bank_op_data[262]$_DFFE_PP_",
  "u_spine.u_arbiter.bank_op_data[279]$_DFFE_PP_",
  "u_spine.u_arbiter.bank_op_data[86]$_DFFE_PP_",
  "u_spine.u_arbiter.bank_op_data[96]$_DFFE_PP_",
  "u_spine.u_arbiter.bank_op_valid[1]$_SDFF_PP0_",
  "u_spine.u_arbiter.bank_op_valid[2]$_SDFF_PP0_",
  "u_spine.u_arbiter.bank_pointer[0]$_SDFFE_PP0P_",
  "u_spine.u_arbiter.bank_pointer[4]$_SDFFE_PP0P_",
  "u_spine.u_arbiter.bank_pointer[6]$_SDFFE_PP0P_",
  "u_spine.u_arbiter.port_pointer[0]$_SDFFE_PP0P_",
  "u_spine.u_arbiter.port_pointer[2]$_SDFFE_PP0P_",
  "u_spine.u_arbiter.port_pointer[3]$_SDFFE_PP0P_",
  "u_spine.u_arbiter.port_pointer[5]$_SDFFE_PP0P_",
  "u_spine.u_ring_node.frame_data[10]$_SDFFE_PP0P_",
]
