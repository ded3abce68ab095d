# Written by scripts/eco_apply.py (make eco1): the flops that revision 2
# adds and removes, the clock leaf buffers that it adds for far flops,
# and the cells that its patch leaves without loads.

[frozen]
except = [
  "eco1_clock_leaf_0",
  "eco1_clock_leaf_1",
  "eco1_clock_leaf_10",
  "eco1_clock_leaf_11",
  "eco1_clock_leaf_12",
  "eco1_clock_leaf_2",
  "eco1_clock_leaf_3",
  "eco1_clock_leaf_4",
  "eco1_clock_leaf_5",
  "eco1_clock_leaf_6",
  "eco1_clock_leaf_7",
  "eco1_clock_leaf_8",
  "eco1_clock_leaf_9",
  "u_core.core_reg_refused_reg",
  "u_core.core_response_refused_reg",
  "u_core.mod_fifo_rdata[17]_reg",
  "u_core.u_engine.perf_tick_reg",
  "u_core.u_engine.u_core_regs.access_refused_reg",
  "u_core.u_engine.u_core_regs.perf_copy_reg",
  "u_core.u_engine.u_core_regs.refused_reg",
  "u_core.u_mod_tx.head_first_reg",
  "u_core.u_mod_tx.head_last_reg",
  "u_core.u_mod_tx.queue_count[0]_reg",
  "u_core.u_mod_tx.queue_count[1]_reg",
  "u_core.u_mod_tx.queue_count[2]_reg",
  "u_core.u_mod_tx.queue_entry[0]_reg",
  "u_core.u_mod_tx.queue_entry[10]_reg",
  "u_core.u_mod_tx.queue_entry[11]_reg",
  "u_core.u_mod_tx.queue_entry[12]_reg",
  "u_core.u_mod_tx.queue_entry[13]_reg",
  "u_core.u_mod_tx.queue_entry[14]_reg",
  "u_core.u_mod_tx.queue_entry[15]_reg",
  "u_core.u_mod_tx.queue_entry[16]_reg",
  "u_core.u_mod_tx.queue_entry[17]_reg",
  "u_core.u_mod_tx.queue_entry[18]_reg",
  "u_core.u_mod_tx.queue_entry[19]_reg",
  "u_core.u_mod_tx.queue_entry[1]_reg",
  "u_core.u_mod_tx.queue_entry[20]_reg",
  "u_core.u_mod_tx.queue_entry[21]_reg",
  "u_core.u_mod_tx.queue_entry[22]_reg",
  "u_core.u_mod_tx.queue_entry[23]_reg",
  "u_core.u_mod_tx.queue_entry[24]_reg",
  "u_core.u_mod_tx.queue_entry[25]_reg",
  "u_core.u_mod_tx.queue_entry[26]_reg",
  "u_core.u_mod_tx.queue_entry[27]_reg",
  "u_core.u_mod_tx.queue_entry[28]_reg",
  "u_core.u_mod_tx.queue_entry[29]_reg",
  "u_core.u_mod_tx.queue_entry[2]_reg",
  "u_core.u_mod_tx.queue_entry[30]_reg",
  "u_core.u_mod_tx.queue_entry[31]_reg",
  "u_core.u_mod_tx.queue_entry[32]_reg",
  "u_core.u_mod_tx.queue_entry[33]_reg",
  "u_core.u_mod_tx.queue_entry[34]_reg",
  "u_core.u_mod_tx.queue_entry[35]_reg",
  "u_core.u_mod_tx.queue_entry[36]_reg",
  "u_core.u_mod_tx.queue_entry[37]_reg",
  "u_core.u_mod_tx.queue_entry[38]_reg",
  "u_core.u_mod_tx.queue_entry[39]_reg",
  "u_core.u_mod_tx.queue_entry[3]_reg",
  "u_core.u_mod_tx.queue_entry[40]_reg",
  "u_core.u_mod_tx.queue_entry[41]_reg",
  "u_core.u_mod_tx.queue_entry[42]_reg",
  "u_core.u_mod_tx.queue_entry[43]_reg",
  "u_core.u_mod_tx.queue_entry[44]_reg",
  "u_core.u_mod_tx.queue_entry[45]_reg",
  "u_core.u_mod_tx.queue_entry[46]_reg",
  "u_core.u_mod_tx.queue_entry[47]_reg",
  "u_core.u_mod_tx.queue_entry[48]_reg",
  "u_core.u_mod_tx.queue_entry[49]_reg",
  "u_core.u_mod_tx.queue_entry[4]_reg",
  "u_core.u_mod_tx.queue_entry[50]_reg",
  "u_core.u_mod_tx.queue_entry[51]_reg",
  "u_core.u_mod_tx.queue_entry[52]_reg",
  "u_core.u_mod_tx.queue_entry[53]_reg",
  "u_core.u_mod_tx.queue_entry[54]_reg",
  "u_core.u_mod_tx.queue_entry[55]_reg",
  "u_core.u_mod_tx.queue_entry[56]_reg",
  "u_core.u_mod_tx.queue_entry[57]_reg",
  "u_core.u_mod_tx.queue_entry[58]_reg",
  "u_core.u_mod_tx.queue_entry[59]_reg",
  "u_core.u_mod_tx.queue_entry[5]_reg",
  "u_core.u_mod_tx.queue_entry[60]_reg",
  "u_core.u_mod_tx.queue_entry[61]_reg",
  "u_core.u_mod_tx.queue_entry[62]_reg",
  "u_core.u_mod_tx.queue_entry[63]_reg",
  "u_core.u_mod_tx.queue_entry[64]_reg",
  "u_core.u_mod_tx.queue_entry[65]_reg",
  "u_core.u_mod_tx.queue_entry[66]_reg",
  "u_core.u_mod_tx.queue_entry[67]_reg",
  "u_core.u_mod_tx.queue_entry[68]_reg",
  "u_core.u_mod_tx.queue_entry[69]_reg",
  "u_core.u_mod_tx.queue_entry[6]_reg",
  "u_core.u_mod_tx.queue_entry[7]_reg",
  "u_core.u_mod_tx.queue_entry[8]_reg",
  "u_core.u_mod_tx.queue_entry[9]_reg",
  "u_core.u_mod_tx.queue_room_reg",
  "u_core.u_mod_tx.threshold_met_reg",
  "u_core.u_ring.result_refused_reg",
  "_23627_",
  "_23780_",
  "_23781_",
  "_23783_",
  "_23790_",
  "_23791_",
  "_23826_",
  "_23926_",
  "_23958_",
  "_23983_",
  "_24018_",
  "_24085_",
  "_24089_",
  "_24091_",
  "_24261_",
  "_24389_",
  "_24390_",
  "_24391_",
  "_24392_",
  "_24393_",
  "_24394_",
  "_24395_",
  "_24396_",
  "_24397_",
  "_24398_",
  "_24399_",
  "_24400_",
  "_24401_",
  "_24402_",
  "_24404_",
  "_24405_",
  "_24406_",
  "_24407_",
  "_24408_",
  "_24409_",
  "_24410_",
  "_24411_",
  "_24412_",
  "_24413_",
  "_24414_",
  "_24415_",
  "_24416_",
  "_24417_",
  "_24418_",
  "_24419_",
  "_24420_",
  "_24421_",
  "_24422_",
  "_24423_",
  "_24424_",
  "_24425_",
  "_24426_",
  "_24427_",
  "_24428_",
  "_24429_",
  "_24430_",
  "_24431_",
  "_24432_",
  "_24433_",
  "_24434_",
  "_24435_",
  "_24436_",
  "_24437_",
  "_24438_",
  "_24439_",
  "_24440_",
  "_24441_",
  "_24442_",
  "_24443_",
  "_24444_",
  "_24445_",
  "_24446_",
  "_24447_",
  "_24448_",
  "_24449_",
  "_24450_",
  "_24452_",
  "_24453_",
  "_24454_",
  "_24455_",
  "_24456_",
  "_24457_",
  "_24458_",
  "_24459_",
  "_24460_",
  "_24461_",
  "_24464_",
  "_30484_",
  "_30485_",
  "_30486_",
  "_30488_",
  "_30491_",
  "_30492_",
  "_30493_",
  "_30495_",
  "_30496_",
  "_30498_",
  "_30499_",
  "_30500_",
  "_30502_",
  "_30503_",
  "_30504_",
  "_30506_",
  "_30507_",
  "_30509_",
  "_30510_",
  "_30511_",
  "_30512_",
  "_30513_",
  "_30514_",
  "_30515_",
  "_30516_",
  "_30517_",
  "_30518_",
  "_30519_",
  "_30520_",
  "_30521_",
  "_30522_",
  "_30523_",
  "_30524_",
  "_30525_",
  "_30526_",
  "_30527_",
  "_30528_",
  "_30529_",
  "_30530_",
  "_30531_",
  "_30532_",
  "_30533_",
  "_30534_",
  "_30535_",
  "_30536_",
  "_30537_",
  "_30538_",
  "_30539_",
  "_30540_",
  "_30541_",
  "_30542_",
  "_30543_",
  "_30544_",
  "_30545_",
  "_30546_",
  "_30547_",
  "_30548_",
  "_30549_",
  "_30550_",
  "_30551_",
  "_30552_",
  "_30553_",
  "_30554_",
  "_30555_",
  "_30556_",
  "_30557_",
  "_30558_",
  "_30559_",
  "_30560_",
  "_30561_",
  "_30562_",
  "_30563_",
  "_30564_",
  "_30565_",
  "_30566_",
  "_30567_",
  "_30568_",
  "_39784_",
  "_39785_",
  "_39786_",
  "_39787_",
  "_39788_",
  "_39789_",
  "_39790_",
  "_39791_",
  "_39792_",
  "_39793_",
  "_39794_",
  "_39795_",
  "_39822_",
  "_39823_",
  "_39824_",
  "_39825_",
  "_39826_",
  "_39827_",
  "_39828_",
  "_39829_",
  "_39830_",
  "_39831_",
  "_39832_",
  "_39833_",
  "_39834_",
  "_39835_",
  "_39836_",
  "_39837_",
  "_39838_",
  "_39839_",
  "_39840_",
  "_39841_",
  "_39842_",
  "_39843_",
  "_39844_",
  "_39845_",
  "_39846_",
  "_39847_",
  "_39848_",
  "_39849_",
  "_39850_",
  "_39851_",
  "_39852_",
  "_39853_",
  "_39854_",
  "_39855_",
  "_39856_",
  "_39857_",
  "_39858_",
  "_39859_",
  "_39860_",
  "_39861_",
  "_39862_",
  "_39863_",
  "_39864_",
  "_39865_",
  "_39866_",
  "_39867_",
  "_39868_",
  "_39869_",
  "_39870_",
  "_39871_",
  "_39872_",
  "_39873_",
  "_39874_",
  "_39875_",
  "_39876_",
  "_39877_",
  "_39878_",
  "_39879_",
  "_39880_",
  "_39881_",
  "_39882_",
  "_39883_",
  "_39885_",
  "_39886_",
  "_39956_",
  "_39957_",
  "_39958_",
  "_39959_",
  "_39961_",
  "_39962_",
  "_39963_",
  "_39964_",
  "_39967_",
  "_39968_",
  "_39973_",
  "_39975_",
  "_39976_",
  "_39977_",
  "_40079_",
  "_40080_",
  "_40081_",
  "_40082_",
  "_40091_",
  "_40092_",
  "_40093_",
  "_40094_",
  "_40095_",
  "_40096_",
  "_40097_",
  "_40098_",
  "_40103_",
  "_40104_",
  "_40109_",
  "_40110_",
  "_40115_",
  "_40116_",
  "_40121_",
  "_40122_",
  "_40127_",
  "_40128_",
  "_40133_",
  "_40134_",
  "_40139_",
  "_40140_",
  "_40145_",
  "_40146_",
  "_40151_",
  "_40152_",
  "_40157_",
  "_40158_",
  "_40163_",
  "_40164_",
  "_40169_",
  "_40170_",
  "_40175_",
  "_40176_",
  "_40180_",
  "_40181_",
  "_40185_",
  "_40186_",
  "_40188_",
  "_40189_",
  "_40190_",
  "_40191_",
  "_40193_",
  "_40194_",
  "_40195_",
  "_40196_",
  "_40198_",
  "_40199_",
  "_40200_",
  "_40201_",
  "_40206_",
  "_40207_",
  "_40211_",
  "_40212_",
  "_40213_",
  "_40217_",
  "_40218_",
  "_40219_",
  "_40224_",
  "_40225_",
  "_40230_",
  "_40231_",
  "_40237_",
  "_40238_",
  "_40244_",
  "_40245_",
  "_40250_",
  "_40251_",
  "_40256_",
  "_40257_",
  "_40262_",
  "_40263_",
  "_40268_",
  "_40269_",
  "_40270_",
  "_40271_",
  "_40272_",
  "_40273_",
  "_40274_",
  "_40275_",
  "_40276_",
  "_40287_",
  "_40288_",
  "_40506_",
  "_40507_",
  "_40508_",
  "_40509_",
  "_40510_",
  "_40511_",
  "_40512_",
  "_40513_",
  "_40514_",
  "_40515_",
  "_40516_",
  "_40517_",
  "_40518_",
  "_40519_",
  "_40520_",
  "_40521_",
  "_40563_",
  "_40564_",
  "_40604_",
  "_40605_",
  "_40608_",
  "_40609_",
  "_40610_",
  "_40611_",
  "_40612_",
  "_40613_",
  "_40614_",
  "_40615_",
  "_40616_",
  "_40617_",
  "_40618_",
  "_40619_",
  "_40620_",
  "_40621_",
  "_40622_",
  "_40623_",
  "_40624_",
  "_40625_",
  "_40626_",
  "_40627_",
  "_40628_",
  "_40629_",
  "_40630_",
  "_40631_",
  "_40632_",
  "_40633_",
  "_40634_",
  "_40635_",
  "_40636_",
  "_40637_",
  "_40638_",
  "_40639_",
  "_40640_",
  "_40641_",
  "_40642_",
  "_40643_",
  "_40644_",
  "_40645_",
  "_40646_",
  "_40647_",
  "_40648_",
  "_40649_",
  "_40650_",
  "_40651_",
  "_40652_",
  "_40653_",
  "_40654_",
  "_40655_",
  "_40656_",
  "_40657_",
  "_40658_",
  "_40659_",
  "_40660_",
  "_40661_",
  "_40662_",
  "_40663_",
  "_40664_",
  "_40665_",
  "_40666_",
  "_40667_",
  "_40668_",
  "_40669_",
  "_40670_",
  "_40671_",
  "_40672_",
  "_40673_",
  "_40674_",
  "_40675_",
  "_40676_",
  "_40677_",
  "_40678_",
  "_40679_",
  "_40680_",
  "_40681_",
  "_40682_",
  "_40683_",
  "_40684_",
  "_40685_",
  "_40686_",
  "_40687_",
  "_40688_",
  "_40689_",
  "_40690_",
  "_40691_",
  "_40692_",
  "_40693_",
  "_40694_",
  "_40695_",
  "_40696_",
  "_40697_",
  "_40698_",
  "_40699_",
  "_40700_",
  "_40701_",
  "_40702_",
  "_40703_",
  "_40704_",
  "_40705_",
  "_40706_",
  "_40707_",
  "_40708_",
  "_40709_",
  "_40710_",
  "_40711_",
  "_40712_",
  "_40713_",
  "_40714_",
  "_40715_",
  "_40716_",
  "_40717_",
  "_40718_",
  "_40719_",
  "_40720_",
  "_40721_",
  "_40722_",
  "_40723_",
  "_41017_",
  "_41018_",
  "_41019_",
  "_41020_",
  "_41021_",
  "_41022_",
  "_41023_",
  "_41024_",
  "_41025_",
  "_41026_",
  "_41027_",
  "_41028_",
  "_41029_",
  "_41030_",
  "_41031_",
  "_41032_",
  "_41033_",
  "_41034_",
  "_41035_",
  "_41037_",
  "_41038_",
  "_41039_",
  "_41040_",
  "_41044_",
  "_41045_",
  "_41046_",
  "_41047_",
  "_41048_",
  "_41049_",
  "_41050_",
  "_41051_",
  "_41052_",
  "_41053_",
  "_41054_",
  "_41055_",
  "_41056_",
  "_41057_",
  "_41058_",
  "_41059_",
  "_41060_",
  "_41061_",
  "_41062_",
  "_41063_",
  "_41064_",
  "_41065_",
  "_41066_",
  "_41067_",
  "_41068_",
  "_41069_",
  "_41070_",
  "_41071_",
  "_41072_",
  "_41073_",
  "_41074_",
  "_41075_",
  "_41076_",
  "_41077_",
  "_41078_",
  "_41079_",
  "_41080_",
  "_41081_",
  "_41082_",
  "_41083_",
  "_41084_",
  "_41085_",
  "_41086_",
  "_41087_",
  "_41088_",
  "_41089_",
  "_41090_",
  "_41091_",
  "_41092_",
  "_41093_",
  "_41094_",
  "_41095_",
  "_41096_",
  "_41097_",
  "_41098_",
  "_41099_",
  "_41100_",
  "_41101_",
  "_41102_",
  "_41103_",
  "_41104_",
  "_41105_",
  "_41106_",
  "_41107_",
  "_41108_",
  "_41109_",
  "_41110_",
  "_41111_",
  "_41112_",
  "_41113_",
  "_41114_",
  "_41115_",
  "_41116_",
  "_41117_",
  "_41118_",
  "_41119_",
  "_41120_",
  "_41121_",
  "_41122_",
  "_41123_",
  "_41124_",
  "_41125_",
  "_41126_",
  "_41127_",
  "_41128_",
  "_41239_",
  "_41240_",
  "_41241_",
  "_41242_",
  "_41243_",
  "_41244_",
  "_41245_",
  "_41246_",
  "_41247_",
  "_41248_",
  "_41249_",
  "_41250_",
  "_41251_",
  "_41252_",
  "_41253_",
  "_41254_",
  "_41255_",
  "_41256_",
  "_41257_",
  "_41258_",
  "_41259_",
  "_41260_",
  "_41261_",
  "_41262_",
  "_41263_",
  "_41264_",
  "_41265_",
  "_41266_",
  "_41267_",
  "_41268_",
  "_41269_",
  "_41270_",
  "_41271_",
  "_41272_",
  "_41273_",
  "_41274_",
  "_41275_",
  "_41276_",
  "_41277_",
  "_41278_",
  "_41279_",
  "_41280_",
  "_41281_",
  "_41282_",
  "_41283_",
  "_41284_",
  "_41285_",
  "_41286_",
  "_41287_",
  "_41288_",
  "_41289_",
  "_41290_",
  "_41291_",
  "_41292_",
  "_41293_",
  "_41294_",
  "_41295_",
  "_41296_",
  "_41297_",
  "_41298_",
  "_41299_",
  "_41300_",
  "_41471_",
  "_41472_",
  "_41474_",
  "_41475_",
  "_41477_",
  "_41478_",
  "_41479_",
  "_41481_",
  "_41482_",
  "_41483_",
  "_41484_",
  "_41485_",
  "_41486_",
  "_41487_",
  "_41488_",
  "_41489_",
  "_41490_",
  "_41492_",
  "_41493_",
  "_41494_",
  "_41495_",
  "_41496_",
  "_41497_",
  "_41498_",
  "_41499_",
  "_41500_",
  "_41501_",
  "_41502_",
  "_41503_",
  "_41504_",
  "_41505_",
  "_41506_",
  "_41507_",
  "_41508_",
  "_41509_",
  "_41510_",
  "_41511_",
  "_41512_",
  "_41513_",
  "_41514_",
  "_41515_",
  "_41516_",
  "_41517_",
  "_41518_",
  "_41519_",
  "_41520_",
  "_41521_",
  "_41522_",
  "_41523_",
  "_41524_",
  "_41525_",
  "_41526_",
  "_41527_",
  "_41528_",
  "_41529_",
  "_41530_",
  "_41532_",
  "_41533_",
  "_41534_",
  "_41535_",
  "_41536_",
  "_41537_",
  "_41538_",
  "_41539_",
  "_41540_",
  "_41541_",
  "_41543_",
  "_41544_",
  "_41545_",
  "_41546_",
  "_41547_",
  "_41548_",
  "_41549_",
  "_41550_",
  "_41551_",
  "_41552_",
  "_41553_",
  "_41554_",
  "_41555_",
  "_41556_",
  "_41557_",
  "_41558_",
  "_41559_",
  "_41560_",
  "_41561_",
  "_41562_",
  "_41565_",
  "_41566_",
  "_41567_",
  "_41568_",
  "_41569_",
  "_41570_",
  "_41571_",
  "_41572_",
  "_41573_",
  "_41574_",
  "_41575_",
  "_41576_",
  "_41577_",
  "_41578_",
  "_41579_",
  "_41580_",
  "_41581_",
  "_41582_",
  "_41583_",
  "_41584_",
  "_41585_",
  "_41586_",
  "_41587_",
  "_41588_",
  "_41589_",
  "_41590_",
  "_41591_",
  "_41592_",
  "_41593_",
  "_41594_",
  "_41596_",
  "_41597_",
  "_41598_",
  "_41599_",
  "_41600_",
  "_41601_",
  "_41602_",
  "_41603_",
  "_41604_",
  "_41605_",
  "_41606_",
  "_41607_",
  "_41608_",
  "_41609_",
  "_41610_",
  "_41611_",
  "_41612_",
  "_41613_",
  "_41614_",
  "_41615_",
  "_41616_",
  "_41617_",
  "_41618_",
  "_41619_",
  "_41620_",
  "_41621_",
  "_41622_",
  "_44487_",
  "_44489_",
  "_44510_",
  "_44511_",
  "_44512_",
  "_44514_",
  "_44516_",
  "_44519_",
  "_44520_",
  "_44521_",
  "_44524_",
  "_44525_",
  "_44526_",
  "_44527_",
  "_44528_",
  "_44530_",
  "_44532_",
  "_44533_",
  "_44534_",
  "_44535_",
  "_44536_",
  "_44537_",
  "_44538_",
  "_44539_",
  "_44540_",
  "_44541_",
  "_44542_",
  "_44543_",
  "_44544_",
  "_44545_",
  "_44546_",
  "_44547_",
  "_44548_",
  "_44549_",
  "_44550_",
  "_44551_",
  "_44552_",
  "_44553_",
  "_44554_",
  "_44555_",
  "_44556_",
  "_44557_",
  "_44558_",
  "_44559_",
  "_44560_",
  "_44561_",
  "_44562_",
  "_44563_",
  "_44564_",
  "_44565_",
  "_44566_",
  "_44567_",
  "_44568_",
  "_44569_",
  "_44570_",
  "_44571_",
  "_44572_",
  "_44573_",
  "_44574_",
  "_44575_",
  "_44576_",
  "_44577_",
  "_44578_",
  "_44579_",
  "_44580_",
  "_44581_",
  "_44582_",
  "_44583_",
  "_44584_",
  "_44585_",
  "_44586_",
  "_44587_",
  "_44588_",
  "_44589_",
  "_44590_",
  "_44591_",
  "_44592_",
  "_44593_",
  "_44594_",
  "_44595_",
  "_44596_",
  "_44597_",
  "_44598_",
  "_44599_",
  "_44600_",
  "_44601_",
  "_44602_",
  "_44603_",
  "_44604_",
  "_44605_",
  "_44606_",
  "_44607_",
  "_44608_",
  "_44609_",
  "_44610_",
  "_44611_",
  "_44612_",
  "_44613_",
  "_44614_",
  "_44615_",
  "_44616_",
  "_44617_",
  "_44618_",
  "_44621_",
  "_44623_",
  "_44624_",
  "_44625_",
  "_44626_",
  "_44627_",
  "_44628_",
  "_44629_",
  "_44630_",
  "_44631_",
  "_44632_",
  "_44633_",
  "_44634_",
  "_44635_",
  "_44636_",
  "_44637_",
  "_44638_",
  "_44639_",
  "_44640_",
  "_44641_",
  "_44642_",
  "_44643_",
  "_44644_",
  "_44645_",
  "_44646_",
  "_44647_",
  "_44648_",
  "_44649_",
  "_44650_",
  "_44651_",
  "_44652_",
  "_44653_",
  "_44654_",
  "_44655_",
  "_44656_",
  "_44657_",
  "_44658_",
  "_44659_",
  "_44660_",
  "_44661_",
  "_44662_",
  "_44663_",
  "_44664_",
  "_44665_",
  "_44666_",
  "_44667_",
  "_44668_",
  "_44669_",
  "_44670_",
  "_45410_",
  "_45411_",
  "_45412_",
  "_45420_",
  "_45421_",
  "_45422_",
  "_45481_",
  "_45482_",
  "_45483_",
  "_45484_",
  "_46185_",
  "_46249_",
  "_46991_",
  "_46992_",
  "_47306_",
  "_47307_",
  "_47308_",
  "_47309_",
  "_47310_",
  "_47895_",
  "_47896_",
  "_47903_",
  "_47904_",
  "_47905_",
  "_47906_",
  "_47907_",
  "_47908_",
  "_47909_",
  "_47949_",
  "_47950_",
  "_47951_",
  "_47952_",
  "_47953_",
  "_47954_",
  "_47955_",
  "_47956_",
  "_47957_",
  "_47958_",
  "_48039_",
  "_48040_",
  "_48041_",
  "_48234_",
  "_48261_",
  "_48579_",
  "_48580_",
  "_48581_",
  "_48586_",
  "_48591_",
  "_48592_",
  "_48601_",
  "_48602_",
  "_48615_",
  "_48616_",
  "_48617_",
  "clock_tree_buffer_1463",
  "fanout_buffer_4709",
  "fanout_buffer_4711",
  "fanout_buffer_4713",
  "fanout_buffer_4715",
  "fanout_buffer_4717",
  "fanout_buffer_4719",
  "fanout_buffer_4721",
  "fanout_buffer_4723",
  "fanout_buffer_4727",
  "fanout_buffer_4773",
  "fanout_buffer_4775",
  "fanout_buffer_4777",
  "fanout_buffer_4779",
  "fanout_buffer_4781",
  "fanout_buffer_4783",
  "fanout_buffer_4785",
  "fanout_buffer_4787",
  "fanout_buffer_4827",
  "fanout_buffer_4835",
  "fanout_buffer_4843",
  "fanout_buffer_4851",
  "fanout_buffer_5571",
  "fanout_buffer_5573",
  "fanout_buffer_5575",
  "fanout_buffer_5577",
  "fanout_buffer_5579",
  "fanout_buffer_5581",
  "fanout_buffer_5595",
  "fanout_buffer_5597",
  "fanout_buffer_5599",
  "fanout_buffer_5601",
  "fanout_buffer_5603",
  "fanout_buffer_5605",
  "fanout_buffer_5985",
  "fanout_buffer_5987",
  "fanout_buffer_5995",
  "fanout_buffer_6003",
  "fanout_buffer_6011",
  "fanout_buffer_6371",
  "fanout_buffer_6425",
  "fanout_buffer_6427",
  "fanout_buffer_6429",
  "fanout_buffer_6431",
  "fanout_buffer_6633",
  "fanout_buffer_6729",
  "fanout_buffer_7351",
  "fanout_buffer_7353",
  "fanout_buffer_7355",
  "fanout_buffer_7675",
  "fanout_buffer_7677",
  "fanout_buffer_7679",
  "fanout_buffer_7729",
  "fanout_buffer_7731",
  "fanout_buffer_7787",
  "fanout_buffer_7789",
  "fanout_buffer_7791",
  "fanout_buffer_7793",
  "fanout_buffer_7795",
  "fanout_buffer_7797",
  "fanout_buffer_7841",
  "fanout_buffer_7879",
  "fanout_buffer_7881",
  "fanout_buffer_7899",
  "fanout_buffer_7901",
  "fanout_buffer_7903",
  "fanout_buffer_7905",
  "fanout_buffer_8815",
  "fanout_buffer_8817",
  "load_slew1761",
  "load_slew1787",
  "load_slew1801",
  "rebuffer2231",
  "rebuffer2435",
  "u_core.u_mod_tx.word_count[0]_reg",
  "u_core.u_mod_tx.word_count[10]_reg",
  "u_core.u_mod_tx.word_count[1]_reg",
  "u_core.u_mod_tx.word_count[2]_reg",
  "u_core.u_mod_tx.word_count[3]_reg",
  "u_core.u_mod_tx.word_count[4]_reg",
  "u_core.u_mod_tx.word_count[5]_reg",
  "u_core.u_mod_tx.word_count[6]_reg",
  "u_core.u_mod_tx.word_count[7]_reg",
  "u_core.u_mod_tx.word_count[8]_reg",
  "u_core.u_mod_tx.word_count[9]_reg",
  "wire1665",
  "wire1666",
  "wire1667",
  "wire1668",
  "wire1669",
  "wire1670",
  "wire1671",
  "wire1672",
  "wire1673",
  "wire1674",
  "wire1675",
  "wire1676",
  "wire1677",
  "wire1678",
  "wire1679",
  "wire1696",
  "wire1697",
  "wire1698",
  "wire1699",
  "wire1700",
  "wire1701",
  "wire1702",
  "wire1764",
  "wire1765",
  "wire1766",
  "wire1785",
  "wire1786",
  "wire1788",
  "wire1816",
  "wire1852",
  "wire2157",
  "wire2158",
  "wire2165",
  "wire2166",
  "wire2167",
  "wire2168",
  "wire2169",
  "wire2170",
  "wire3020",
  "wire3040",
  "wire3041",
  "wire3042",
  "wire3043",
  "wire3044",
  "wire3055",
  "wire3056",
  "wire3089",
  "wire3090",
  "wire3095",
  "wire3096",
  "wire3097",
  "wire3098",
  "wire3099",
  "wire3117",
  "wire3118",
  "wire3119",
  "wire3120",
  "wire3121",
  "wire3122",
  "wire3123",
  "wire3124",
  "wire3125",
  "wire3139",
  "wire3140",
  "wire3141",
  "wire3162",
  "wire3163",
  "wire3180",
  "wire3202",
  "wire3293",
  "wire3294",
  "wire3295",
  "wire3296",
  "wire3297",
  "wire3298",
  "wire3299",
  "wire3300",
  "wire3301",
  "wire3305",
]
