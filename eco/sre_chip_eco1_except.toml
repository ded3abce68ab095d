# Written by scripts/eco_apply.py (make eco1): the flops that revision 2
# adds and the cells that its patch leaves without loads.

[frozen]
except = [
  "u_core.core_reg_refused_reg",
  "u_core.core_response_refused_reg",
  "u_core.u_engine.u_core_regs.access_refused_reg",
  "u_core.u_engine.u_core_regs.refused_reg",
  "u_core.u_ring.result_refused_reg",
  "_24261_",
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
  "_39962_",
  "_39963_",
  "_39964_",
  "_39967_",
  "_39968_",
  "_39975_",
  "_39976_",
  "_39977_",
  "_40079_",
  "_40081_",
  "_40082_",
  "_40091_",
  "_40092_",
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
  "_40243_",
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
  "_40559_",
  "_40562_",
  "_40563_",
  "_40564_",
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
  "_41471_",
  "_41472_",
  "_41474_",
  "_41475_",
  "_41476_",
  "_41477_",
  "_41478_",
  "_41479_",
  "_41480_",
  "_41481_",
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
  "_41556_",
  "_41557_",
  "_41558_",
  "_41559_",
  "_41561_",
  "_41562_",
  "_41563_",
  "_41564_",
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
  "_41608_",
  "_41609_",
  "_41610_",
  "_41611_",
  "_41612_",
  "_41613_",
  "_41615_",
  "_41616_",
  "_41617_",
  "_41618_",
  "_41619_",
  "_41620_",
  "_41621_",
  "_41622_",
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
  "_48260_",
  "_48261_",
  "_48579_",
  "_48580_",
  "_48586_",
  "_48591_",
  "_48592_",
  "_48602_",
  "_48615_",
  "_48616_",
  "_48617_",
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
  "fanout_buffer_5995",
  "fanout_buffer_6011",
  "fanout_buffer_6019",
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
  "fanout_buffer_7791",
  "fanout_buffer_7793",
  "fanout_buffer_7841",
  "fanout_buffer_7899",
  "fanout_buffer_7901",
  "fanout_buffer_7905",
  "fanout_buffer_8815",
  "fanout_buffer_8817",
  "load_slew1787",
  "load_slew1801",
  "rebuffer2231",
  "rebuffer2435",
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
  "wire1785",
  "wire1786",
  "wire1788",
  "wire3020",
  "wire3040",
  "wire3041",
  "wire3042",
  "wire3043",
  "wire3044",
  "wire3055",
  "wire3056",
  "wire3086",
  "wire3087",
  "wire3088",
  "wire3090",
  "wire3095",
  "wire3096",
  "wire3097",
  "wire3098",
  "wire3099",
  "wire3117",
  "wire3118",
  "wire3119",
  "wire3293",
]
