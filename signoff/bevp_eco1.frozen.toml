# Okra-BEVP change 1.1 frozen check, written by eco/eco1_frozen.py from the ECO stage's lists
# (make eco1-frozen-update). Regenerate it whenever the patch changes.
[frozen]
start = "build/flow/results/asap7/bevp/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The gates of the old output data, read data and decode cones drive nothing once the copied cones take their registers, so they are removed. The five new scan flops and the lockup latches that stitch the new aclk flops into chains are new clock sinks."
# 700 removed cells, then 8 new clock sinks
except = [
  "_61774_",
  "_61776_",
  "_61777_",
  "_61778_",
  "_61779_",
  "_61780_",
  "_61781_",
  "_61782_",
  "_61783_",
  "_61784_",
  "_61785_",
  "_61786_",
  "_61787_",
  "_61788_",
  "_61789_",
  "_61790_",
  "_61791_",
  "_61792_",
  "_61793_",
  "_61794_",
  "_61795_",
  "_61796_",
  "_61799_",
  "_61801_",
  "_61802_",
  "_61803_",
  "_61804_",
  "_61805_",
  "_61806_",
  "_61807_",
  "_61808_",
  "_61809_",
  "_61810_",
  "_61811_",
  "_61812_",
  "_61813_",
  "_61814_",
  "_61815_",
  "_61816_",
  "_61817_",
  "_61818_",
  "_61819_",
  "_61820_",
  "_61821_",
  "_61824_",
  "_61826_",
  "_61827_",
  "_61828_",
  "_61829_",
  "_61830_",
  "_61831_",
  "_61832_",
  "_61833_",
  "_61834_",
  "_61835_",
  "_61836_",
  "_61837_",
  "_61838_",
  "_61839_",
  "_61840_",
  "_61841_",
  "_61842_",
  "_61843_",
  "_61844_",
  "_61845_",
  "_61846_",
  "_61872_",
  "_61874_",
  "_61875_",
  "_61876_",
  "_61877_",
  "_61878_",
  "_61879_",
  "_61880_",
  "_61881_",
  "_61882_",
  "_61883_",
  "_61884_",
  "_61885_",
  "_61886_",
  "_61887_",
  "_61888_",
  "_61889_",
  "_61890_",
  "_61891_",
  "_61892_",
  "_61893_",
  "_61894_",
  "_61897_",
  "_61899_",
  "_61900_",
  "_61901_",
  "_61902_",
  "_61903_",
  "_61904_",
  "_61905_",
  "_61906_",
  "_61907_",
  "_61908_",
  "_61909_",
  "_61910_",
  "_61911_",
  "_61912_",
  "_61913_",
  "_61914_",
  "_61915_",
  "_61916_",
  "_61917_",
  "_61918_",
  "_61919_",
  "_61922_",
  "_61924_",
  "_61925_",
  "_61926_",
  "_61927_",
  "_61928_",
  "_61929_",
  "_61930_",
  "_61931_",
  "_61932_",
  "_61933_",
  "_61934_",
  "_61935_",
  "_61936_",
  "_61937_",
  "_61938_",
  "_61939_",
  "_61940_",
  "_61941_",
  "_61942_",
  "_61943_",
  "_61944_",
  "_61947_",
  "_61949_",
  "_61950_",
  "_61951_",
  "_61952_",
  "_61953_",
  "_61954_",
  "_61955_",
  "_61956_",
  "_61957_",
  "_61958_",
  "_61959_",
  "_61960_",
  "_61961_",
  "_61962_",
  "_61963_",
  "_61964_",
  "_61965_",
  "_61966_",
  "_61967_",
  "_61968_",
  "_61969_",
  "_61972_",
  "_61974_",
  "_61975_",
  "_61976_",
  "_61977_",
  "_61978_",
  "_61979_",
  "_61980_",
  "_61981_",
  "_61982_",
  "_61983_",
  "_61984_",
  "_61985_",
  "_61986_",
  "_61987_",
  "_61988_",
  "_61989_",
  "_61990_",
  "_61991_",
  "_61992_",
  "_61993_",
  "_61994_",
  "_61997_",
  "_61999_",
  "_62000_",
  "_62001_",
  "_62002_",
  "_62003_",
  "_62004_",
  "_62005_",
  "_62006_",
  "_62007_",
  "_62008_",
  "_62009_",
  "_62010_",
  "_62011_",
  "_62012_",
  "_62013_",
  "_62014_",
  "_62015_",
  "_62016_",
  "_62017_",
  "_62018_",
  "_62019_",
  "_62022_",
  "_62024_",
  "_62025_",
  "_62026_",
  "_62027_",
  "_62028_",
  "_62029_",
  "_62030_",
  "_62031_",
  "_62032_",
  "_62033_",
  "_62034_",
  "_62035_",
  "_62036_",
  "_62037_",
  "_62038_",
  "_62039_",
  "_62040_",
  "_62041_",
  "_62042_",
  "_62043_",
  "_62044_",
  "_62047_",
  "_62049_",
  "_62050_",
  "_62051_",
  "_62052_",
  "_62053_",
  "_62054_",
  "_62055_",
  "_62056_",
  "_62057_",
  "_62058_",
  "_62059_",
  "_62060_",
  "_62061_",
  "_62062_",
  "_62063_",
  "_62064_",
  "_62065_",
  "_62066_",
  "_62067_",
  "_62068_",
  "_62069_",
  "_62072_",
  "_62074_",
  "_62075_",
  "_62076_",
  "_62077_",
  "_62078_",
  "_62079_",
  "_62080_",
  "_62081_",
  "_62082_",
  "_62083_",
  "_62084_",
  "_62085_",
  "_62086_",
  "_62087_",
  "_62088_",
  "_62089_",
  "_62090_",
  "_62091_",
  "_62092_",
  "_62093_",
  "_62094_",
  "_62100_",
  "_62102_",
  "_62103_",
  "_62104_",
  "_62105_",
  "_62106_",
  "_62107_",
  "_62108_",
  "_62109_",
  "_62110_",
  "_62111_",
  "_62112_",
  "_62113_",
  "_62114_",
  "_62115_",
  "_62116_",
  "_62117_",
  "_62118_",
  "_62119_",
  "_62120_",
  "_62121_",
  "_62122_",
  "_62125_",
  "_62127_",
  "_62128_",
  "_62129_",
  "_62130_",
  "_62131_",
  "_62132_",
  "_62133_",
  "_62134_",
  "_62135_",
  "_62136_",
  "_62137_",
  "_62138_",
  "_62139_",
  "_62140_",
  "_62141_",
  "_62142_",
  "_62143_",
  "_62144_",
  "_62145_",
  "_62146_",
  "_62147_",
  "_62150_",
  "_62152_",
  "_62153_",
  "_62154_",
  "_62155_",
  "_62156_",
  "_62157_",
  "_62158_",
  "_62159_",
  "_62160_",
  "_62161_",
  "_62162_",
  "_62163_",
  "_62164_",
  "_62165_",
  "_62166_",
  "_62167_",
  "_62168_",
  "_62169_",
  "_62170_",
  "_62171_",
  "_62172_",
  "_62175_",
  "_62177_",
  "_62178_",
  "_62179_",
  "_62180_",
  "_62181_",
  "_62182_",
  "_62183_",
  "_62184_",
  "_62185_",
  "_62186_",
  "_62187_",
  "_62188_",
  "_62189_",
  "_62190_",
  "_62191_",
  "_62192_",
  "_62193_",
  "_62194_",
  "_62195_",
  "_62196_",
  "_62197_",
  "_75077_",
  "_75080_",
  "_75081_",
  "_75082_",
  "_75087_",
  "_75088_",
  "_75089_",
  "_75090_",
  "_75091_",
  "_75092_",
  "_75093_",
  "_75094_",
  "_75095_",
  "_75096_",
  "_75097_",
  "_75098_",
  "_75099_",
  "_75100_",
  "_75101_",
  "_75102_",
  "_75103_",
  "_75104_",
  "_75105_",
  "_75106_",
  "_75107_",
  "_75108_",
  "_75109_",
  "_75110_",
  "_75111_",
  "_75112_",
  "_75114_",
  "_75115_",
  "_75116_",
  "_75117_",
  "_75118_",
  "_75119_",
  "_75120_",
  "_75123_",
  "_75124_",
  "_75125_",
  "_75126_",
  "_75127_",
  "_75128_",
  "_75129_",
  "_75130_",
  "_75131_",
  "_75132_",
  "_75133_",
  "_75135_",
  "_75136_",
  "_75137_",
  "_75139_",
  "_75140_",
  "_75141_",
  "_75142_",
  "_75143_",
  "_75144_",
  "_75145_",
  "_75146_",
  "_75147_",
  "_75148_",
  "_75149_",
  "_75150_",
  "_75152_",
  "_75153_",
  "_75154_",
  "_75155_",
  "_75156_",
  "_75157_",
  "_75158_",
  "_75159_",
  "_75161_",
  "_75162_",
  "_75163_",
  "_75164_",
  "_75165_",
  "_75166_",
  "_75167_",
  "_75168_",
  "_75169_",
  "_75170_",
  "_75171_",
  "_75172_",
  "_75173_",
  "_75174_",
  "_75175_",
  "_75176_",
  "_75178_",
  "_75179_",
  "_75180_",
  "_75181_",
  "_75182_",
  "_75183_",
  "_75184_",
  "_75185_",
  "_75186_",
  "_75187_",
  "_75188_",
  "_75189_",
  "_75190_",
  "_75191_",
  "_75192_",
  "_75193_",
  "_75194_",
  "_75195_",
  "_75196_",
  "_75197_",
  "_75198_",
  "_98056_",
  "_98057_",
  "_98058_",
  "hold12215",
  "hold12216",
  "hold12217",
  "hold12218",
  "hold12231",
  "hold12232",
  "hold12233",
  "hold12240",
  "hold12241",
  "hold12242",
  "hold12243",
  "hold12244",
  "hold12245",
  "hold12246",
  "hold12247",
  "hold12249",
  "hold12250",
  "hold12251",
  "hold12252",
  "hold12254",
  "hold12255",
  "hold12256",
  "hold12257",
  "hold12259",
  "hold12260",
  "hold12261",
  "hold12262",
  "hold12263",
  "hold12264",
  "hold12265",
  "hold12266",
  "hold12268",
  "hold12269",
  "hold12270",
  "hold12271",
  "hold12273",
  "hold12274",
  "hold12275",
  "hold12277",
  "hold12278",
  "hold12279",
  "hold12280",
  "hold12281",
  "hold12282",
  "hold12283",
  "hold12285",
  "hold12286",
  "hold12287",
  "hold12288",
  "hold12289",
  "hold12290",
  "hold12291",
  "hold12292",
  "hold12293",
  "hold12294",
  "hold12295",
  "hold12296",
  "hold12297",
  "hold12298",
  "hold12299",
  "hold12300",
  "hold12303",
  "hold12304",
  "hold12305",
  "hold12306",
  "hold12307",
  "hold12308",
  "hold12309",
  "hold12310",
  "hold12312",
  "hold12313",
  "hold12314",
  "hold12316",
  "hold12317",
  "hold12318",
  "hold12319",
  "hold12323",
  "hold12324",
  "hold12325",
  "hold12326",
  "hold12334",
  "hold12335",
  "hold12336",
  "hold12337",
  "hold12340",
  "hold12341",
  "hold12342",
  "hold12343",
  "hold12344",
  "hold12345",
  "hold12346",
  "hold12350",
  "hold12351",
  "hold12352",
  "hold12354",
  "hold12355",
  "hold12356",
  "hold12357",
  "hold12362",
  "hold12363",
  "hold12364",
  "hold12365",
  "hold12367",
  "hold12368",
  "hold12369",
  "hold12370",
  "hold12371",
  "hold12372",
  "hold12373",
  "hold12374",
  "hold12382",
  "hold12383",
  "hold12384",
  "hold12393",
  "hold12394",
  "hold12395",
  "hold12396",
  "hold12461",
  "hold12462",
  "hold12463",
  "hold12464",
  "hold14514",
  "hold14515",
  "hold14516",
  "hold14517",
  "hold14530",
  "hold14531",
  "hold14532",
  "hold14533",
  "hold14544",
  "hold14545",
  "hold14546",
  "hold14547",
  "hold14548",
  "hold14549",
  "hold14550",
  "hold14551",
  "hold14552",
  "hold14553",
  "hold14554",
  "hold14557",
  "hold14558",
  "hold14559",
  "hold14562",
  "hold14563",
  "hold14564",
  "hold14569",
  "hold14570",
  "hold14571",
  "hold14572",
  "hold14573",
  "hold14574",
  "hold14575",
  "hold14576",
  "hold14577",
  "hold14578",
  "hold14579",
  "hold14582",
  "hold14583",
  "hold14584",
  "hold14585",
  "hold14586",
  "hold14587",
  "hold14588",
  "hold14589",
  "hold14590",
  "hold14601",
  "hold14602",
  "hold14603",
  "hold14604",
  "hold14605",
  "hold14606",
  "hold14611",
  "hold14612",
  "hold14613",
  "hold14616",
  "hold14617",
  "hold14618",
  "hold14621",
  "hold14622",
  "hold14623",
  "hold14624",
  "hold14625",
  "hold14626",
  "hold14627",
  "hold14628",
  "hold14629",
  "hold14634",
  "hold14635",
  "hold14636",
  "hold14637",
  "hold14638",
  "hold14639",
  "hold14640",
  "hold14641",
  "hold14642",
  "hold14647",
  "hold14648",
  "hold14649",
  "hold14656",
  "hold14657",
  "hold14658",
  "hold14661",
  "hold14662",
  "hold14663",
  "hold14666",
  "hold14667",
  "hold14668",
  "hold14673",
  "hold14674",
  "hold14675",
  "hold14680",
  "hold14681",
  "hold14698",
  "hold14699",
  "hold14700",
  "hold14711",
  "hold14726",
  "hold14970",
  "hold14971",
  "hold14972",
  "hold15024",
  "hold15052",
  "hold15053",
  "hold15079",
  "hold15131",
  "place10565",
  "place10566",
  "place10567",
  "place10568",
  "place10569",
  "place10570",
  "place10631",
  "place10714",
  "place10715",
  "place10716",
  "place11953",
  "scan_lockup_eco1_0",
  "scan_lockup_eco1_1",
  "scan_lockup_eco1_2",
  "u_regs.read_select_q[6]$_DFFE_PP_",
  "u_regs.relu$_SDFFE_PP0P_",
  "u_regs.write_control_q$_DFFE_PP_",
  "u_requant.relu_q$_DFF_P_",
  "u_requant.rounded_relu_q$_DFF_P_",
]
