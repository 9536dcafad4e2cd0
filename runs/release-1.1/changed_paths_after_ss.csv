net,corner,setup_ps,hold_ps
_01224_,ss,1712.3,68.6
_01261_,ss,288.7,58.5
_01279_,ss,1758.4,69.9
_01281_,ss,1870.2,65.5
_01282_,ss,1989.7,61.0
_01290_,ss,1555.4,58.5
_01321_,ss,1882.0,80.9
_01322_,ss,1984.7,70.7
_01327_,ss,710.5,87.9
_01390_,ss,1980.6,80.7
_01398_,ss,1925.6,80.1
_01414_,ss,1930.8,80.2
_01417_,ss,1899.8,79.9
_01418_,ss,1976.3,76.8
_01423_,ss,1902.4,85.5
_01426_,ss,1912.4,79.5
_01524_,ss,381.7,48.9
_01532_,ss,451.6,50.7
_01533_,ss,522.9,49.1
_01534_,ss,514.3,53.9
_01535_,ss,502.7,47.0
_01537_,ss,590.0,48.0
_01538_,ss,642.8,46.0
_01539_,ss,662.2,60.2
_01540_,ss,672.1,54.9
_01541_,ss,723.8,52.6
_01542_,ss,728.0,51.1
_01557_,ss,361.4,67.8
_01563_,ss,515.3,53.6
_01566_,ss,584.4,51.6
_01567_,ss,592.3,53.0
_01568_,ss,638.0,52.1
_01569_,ss,667.5,56.2
_01570_,ss,674.9,51.5
_01584_,ss,361.1,101.5
_01587_,ss,359.6,56.4
_01590_,ss,435.9,57.1
_01591_,ss,442.3,53.5
_01592_,ss,447.8,47.2
_01593_,ss,511.8,54.0
_01594_,ss,504.5,59.0
_01595_,ss,506.5,58.4
_01600_,ss,664.8,47.4
_01601_,ss,715.5,51.0
_01622_,ss,443.2,99.0
_01623_,ss,522.4,53.1
_01624_,ss,514.9,57.3
_01625_,ss,519.4,56.4
_01626_,ss,570.2,103.8
_01627_,ss,586.0,46.9
_01629_,ss,666.1,54.7
_01630_,ss,677.8,47.5
_01649_,ss,396.9,58.6
_01652_,ss,480.5,52.9
_01655_,ss,552.9,56.0
_01658_,ss,616.3,52.0
_01659_,ss,618.8,53.1
_01660_,ss,658.7,57.0
_01661_,ss,692.8,52.4
_01664_,ss,754.4,51.3
_01666_,ss,758.2,57.3
_01687_,ss,515.8,47.8
_01688_,ss,567.0,59.1
_01689_,ss,575.4,26.7
_01692_,ss,665.1,55.0
_01693_,ss,719.1,55.3
_01694_,ss,699.7,58.0
_01695_,ss,706.0,58.5
_01737_,ss,861.5,52.4
_01748_,ss,829.3,44.0
_01755_,ss,809.8,59.1
_01767_,ss,1560.5,57.6
_01768_,ss,1555.0,58.1
_01769_,ss,1510.3,63.6
_01770_,ss,1538.9,50.1
_01771_,ss,1548.3,51.5
_01772_,ss,1544.9,53.5
_01773_,ss,1517.8,55.3
_01774_,ss,1542.6,53.2
_01775_,ss,1549.0,58.2
_01857_,ss,1931.2,61.2
_01862_,ss,2009.0,50.8
_01864_,ss,1989.4,74.3
_01865_,ss,1944.8,45.8
_01890_,ss,727.3,59.7
_04896_,ss,648.3,54.5
_05199_,ss,526.6,51.9
_05244_,ss,632.5,57.7
_05448_,ss,489.3,59.4
_05940_,ss,625.9,68.6
_06153_,ss,514.2,55.7
_06208_,ss,522.0,53.6
_06287_,ss,559.4,56.2
_06492_,ss,516.0,44.7
_06635_,ss,532.0,58.1
_06916_,ss,576.2,52.7
_06983_,ss,557.8,45.2
_06992_,ss,604.6,60.6
_07252_,ss,504.7,69.1
_07331_,ss,533.4,57.1
_07332_,ss,632.6,51.9
_07340_,ss,586.1,53.0
_07557_,ss,868.1,53.1
_07566_,ss,875.0,45.0
_07568_,ss,854.5,56.9
_07569_,ss,861.6,86.1
_10384_,ss,802.1,63.4
_13592_,ss,502.9,66.0
_13616_,ss,618.5,50.1
_13619_,ss,546.5,56.2
_13636_,ss,610.5,50.0
_13656_,ss,576.6,66.0
_13779_,ss,669.8,58.9
_13789_,ss,868.9,122.8
_13797_,ss,880.5,67.4
_14019_,ss,695.2,204.8
_14020_,ss,705.0,140.6
_14021_,ss,702.4,161.3
_14023_,ss,708.1,157.8
_14024_,ss,706.0,176.7
_14025_,ss,699.7,174.5
_14026_,ss,814.9,87.3
_14027_,ss,779.6,102.0
_14029_,ss,792.1,100.8
_14030_,ss,688.8,177.9
_14031_,ss,736.2,94.9
_14032_,ss,650.4,176.4
_14034_,ss,759.0,128.3
_14035_,ss,799.0,93.6
_14036_,ss,814.2,75.8
_14038_,ss,752.9,142.9
_14039_,ss,787.8,112.1
_14040_,ss,753.2,117.4
_14041_,ss,727.8,165.2
_14042_,ss,783.8,112.8
_14043_,ss,751.8,158.5
_14044_,ss,759.8,102.0
_14045_,ss,757.0,145.6
_14046_,ss,799.9,101.6
_14047_,ss,737.4,102.1
_14048_,ss,695.8,147.2
_14160_,ss,391.2,130.6
_14161_,ss,380.2,91.7
_14177_,ss,537.1,96.7
_14200_,ss,389.5,102.0
_14202_,ss,511.6,90.1
_14203_,ss,403.4,133.0
_14260_,ss,500.0,94.0
_14464_,ss,1655.9,175.3
_14475_,ss,1846.7,97.1
_14512_,ss,650.0,169.1
_14522_,ss,710.5,176.3
_32210_,ss,632.8,260.6
_34148_,ss,45.8,277.9
_34819_,ss,132.7,259.6
_42362_,ss,1721.6,193.3
_42368_,ss,581.4,177.3
_42519_,ss,854.5,95.2
_42659_,ss,839.2,103.7
_42805_,ss,1568.0,307.4
_42806_,ss,1569.1,339.7
_42810_,ss,1517.8,311.6
_42815_,ss,1597.3,268.1
_42817_,ss,1510.3,277.7
_42839_,ss,742.6,119.7
_42882_,ss,753.5,126.8
_42898_,ss,699.7,222.9
_42900_,ss,1549.0,328.8
_42904_,ss,753.5,184.3
_42910_,ss,842.7,115.6
_42911_,ss,814.9,121.8
_42912_,ss,1678.8,242.0
_42916_,ss,779.6,141.6
_42917_,ss,779.6,109.3
_42924_,ss,1623.3,356.2
_42929_,ss,767.5,131.4
_42934_,ss,760.8,119.6
_42936_,ss,801.2,120.8
_42947_,ss,688.8,220.0
_42961_,ss,837.9,106.8
_42962_,ss,736.2,145.0
_42964_,ss,736.2,136.8
_42965_,ss,736.2,94.9
_42970_,ss,677.2,233.0
_42980_,ss,751.0,134.7
_42982_,ss,747.9,134.7
_42984_,ss,747.9,108.6
_42985_,ss,1646.8,278.5
_42987_,ss,783.0,160.0
_42991_,ss,759.0,145.1
_42998_,ss,799.0,115.4
_42999_,ss,1679.8,230.3
_43000_,ss,1637.4,245.8
_43001_,ss,853.1,93.6
_43009_,ss,1669.2,228.5
_43012_,ss,793.2,130.4
_43019_,ss,759.4,135.9
_43020_,ss,759.4,128.8
_43021_,ss,759.4,128.8
_43050_,ss,753.2,117.4
_43387_,ss,283.5,113.1
_43388_,ss,283.5,120.0
_43389_,ss,283.5,128.0
_43390_,ss,283.5,114.3
_43392_,ss,283.5,110.6
_43409_,ss,541.5,132.2
_43416_,ss,678.7,104.8
_43443_,ss,273.3,129.3
_43445_,ss,396.9,115.2
_43448_,ss,273.3,100.2
_43484_,ss,625.1,126.6
_43575_,ss,256.8,117.0
_43576_,ss,256.8,113.2
_43578_,ss,256.8,97.9
_43592_,ss,547.9,85.0
_43594_,ss,525.5,130.6
_43597_,ss,611.6,135.3
_43599_,ss,640.0,114.0
_43627_,ss,288.7,132.4
_43630_,ss,288.7,125.5
_43631_,ss,288.7,117.3
_43633_,ss,288.7,111.6
_43634_,ss,288.7,116.7
_43635_,ss,288.7,111.0
_43639_,ss,288.7,102.2
_43651_,ss,617.4,92.0
_43653_,ss,636.6,130.8
_43656_,ss,690.1,87.7
_43660_,ss,702.7,134.2
_43669_,ss,725.6,90.1
_43688_,ss,280.7,123.5
_43690_,ss,280.7,119.2
_43707_,ss,533.1,133.3
_43709_,ss,637.8,88.0
_43741_,ss,278.7,130.6
_43743_,ss,365.2,127.2
_43744_,ss,278.7,115.1
_43745_,ss,278.7,128.2
_43749_,ss,278.7,101.1
_43769_,ss,649.9,111.5
_43771_,ss,649.9,130.5
_44376_,ss,1777.6,243.5
_44611_,ss,1802.9,257.4
_44613_,ss,1896.1,163.5
_45733_,ss,730.4,142.3
_46152_,ss,288.7,98.3
_46153_,ss,293.1,73.5
eco_clkbuf_clk_core_net,ss,602.3,48.1
eco_net_100,ss,620.0,50.5
eco_net_101,ss,602.3,165.8
eco_net_102,ss,635.8,61.0
eco_net_103,ss,620.9,69.2
eco_net_104,ss,620.9,204.0
eco_net_105,ss,613.9,71.4
eco_net_106,ss,609.8,71.0
eco_net_107,ss,628.3,67.7
eco_net_108,ss,630.4,58.8
eco_net_109,ss,609.8,213.8
eco_net_110,ss,690.0,68.4
eco_net_111,ss,705.1,56.4
eco_net_112,ss,602.3,181.2
eco_net_113,ss,602.3,181.2
eco_net_114,ss,659.1,68.1
eco_net_115,ss,668.8,61.9
eco_net_116,ss,659.1,71.8
eco_net_117,ss,668.2,65.6
eco_net_118,ss,659.1,226.6
eco_net_119,ss,748.7,60.9
eco_net_120,ss,746.9,69.7
eco_net_121,ss,746.5,62.6
eco_net_122,ss,659.1,174.6
eco_net_123,ss,761.7,70.6
eco_net_124,ss,624.7,164.5
eco_net_125,ss,624.7,164.5
eco_net_126,ss,776.4,68.4
eco_net_127,ss,770.5,70.6
eco_net_128,ss,766.5,81.9
eco_net_129,ss,796.2,60.0
eco_net_130,ss,766.5,169.1
eco_net_131,ss,883.0,64.6
eco_net_132,ss,643.4,135.1
eco_net_133,ss,766.5,165.7
eco_net_134,ss,641.2,174.3
eco_net_135,ss,641.9,68.9
eco_net_136,ss,1832.2,178.8
eco_net_137,ss,1818.8,192.1
eco_net_138,ss,1833.2,177.7
eco_net_139,ss,1818.8,177.7
eco_net_140,ss,1869.4,172.7
eco_net_141,ss,1818.8,199.0
eco_net_142,ss,1818.8,207.0
eco_net_143,ss,1853.2,231.7
eco_net_144,ss,1847.3,199.0
eco_net_145,ss,902.1,64.9
eco_net_146,ss,877.2,77.4
eco_net_147,ss,1818.8,212.0
eco_net_148,ss,695.2,204.8
eco_net_149,ss,851.6,106.3
eco_net_150,ss,862.9,94.3
eco_net_151,ss,827.4,89.1
eco_net_152,ss,753.5,126.8
eco_net_153,ss,1827.7,215.2
eco_net_154,ss,899.0,70.2
eco_net_155,ss,869.0,90.2
eco_net_156,ss,873.4,86.7
eco_net_157,ss,886.0,77.1
eco_net_158,ss,883.0,78.2
eco_net_159,ss,886.5,76.1
eco_net_160,ss,1849.5,226.1
eco_net_161,ss,899.8,62.6
eco_net_162,ss,876.3,85.9
eco_net_163,ss,893.1,69.5
eco_net_164,ss,875.8,88.0
eco_net_165,ss,1843.1,207.3
eco_net_166,ss,891.3,71.8
eco_net_167,ss,867.7,69.5
eco_net_168,ss,759.0,128.3
eco_net_169,ss,855.0,69.5
eco_net_170,ss,799.0,93.6
eco_net_171,ss,883.1,70.6
eco_net_172,ss,899.0,61.5
eco_net_173,ss,909.4,56.4
eco_net_174,ss,888.3,72.5
eco_net_175,ss,904.0,61.0
eco_net_176,ss,877.8,85.1
eco_net_177,ss,907.0,58.8
eco_net_178,ss,887.5,78.6
eco_net_179,ss,887.2,72.1
eco_net_180,ss,879.7,79.7
eco_net_181,ss,916.6,50.5
eco_net_182,ss,695.8,147.2
eco_net_183,ss,1973.2,135.9
eco_net_184,ss,1997.4,173.6
eco_net_185,ss,1979.2,173.6
eco_net_186,ss,695.8,127.8
eco_net_187,ss,786.6,145.6
eco_net_188,ss,807.6,177.1
eco_net_189,ss,643.6,199.9
eco_net_190,ss,602.3,166.3
eco_net_191,ss,646.2,174.6
eco_net_192,ss,826.4,177.6
eco_net_193,ss,826.4,177.6
eco_net_194,ss,629.4,150.5
eco_net_195,ss,629.4,150.5
eco_net_196,ss,634.7,116.5
eco_net_197,ss,660.2,90.3
eco_net_198,ss,634.7,90.3
eco_net_199,ss,624.7,160.4
eco_net_200,ss,900.1,109.1
eco_net_201,ss,602.3,168.8
eco_net_202,ss,602.3,109.1
eco_net_203,ss,625.2,198.2
eco_net_204,ss,625.2,160.5
eco_net_205,ss,628.0,179.1
eco_net_206,ss,628.0,179.1
eco_net_207,ss,757.0,163.1
eco_net_208,ss,634.2,128.2
eco_net_209,ss,634.2,70.5
eco_net_210,ss,786.6,167.9
eco_net_211,ss,639.9,128.2
eco_net_212,ss,639.6,128.2
eco_net_213,ss,664.2,152.4
eco_net_214,ss,652.0,152.4
eco_net_215,ss,652.0,152.4
eco_net_216,ss,853.1,184.6
eco_net_217,ss,663.8,158.1
eco_net_218,ss,651.5,158.1
eco_net_219,ss,651.5,158.1
eco_net_220,ss,654.4,164.9
eco_net_221,ss,652.0,164.9
eco_net_222,ss,652.0,164.9
eco_net_223,ss,624.7,152.7
eco_net_224,ss,624.7,152.7
eco_net_225,ss,648.2,119.2
eco_net_226,ss,648.2,119.2
eco_net_227,ss,628.0,141.6
eco_net_228,ss,628.0,141.6
eco_net_229,ss,727.6,200.7
eco_net_230,ss,614.9,164.0
eco_net_231,ss,646.6,120.9
eco_net_232,ss,646.6,120.9
eco_net_233,ss,614.9,160.5
eco_net_234,ss,614.9,160.5
eco_net_235,ss,636.2,168.3
eco_net_236,ss,636.2,135.7
eco_net_237,ss,636.2,135.7
eco_net_238,ss,610.4,185.2
eco_net_239,ss,610.4,182.5
eco_net_240,ss,614.7,164.7
eco_net_241,ss,614.7,164.7
eco_net_242,ss,689.5,155.6
eco_net_243,ss,662.1,93.1
eco_net_244,ss,662.1,93.1
eco_net_245,ss,725.7,156.7
eco_net_246,ss,725.7,156.7
eco_net_247,ss,677.7,194.4
eco_net_248,ss,677.7,147.4
eco_net_249,ss,694.0,122.3
eco_net_250,ss,694.0,122.3
eco_net_251,ss,677.7,187.2
eco_net_252,ss,677.7,187.2
eco_net_253,ss,677.7,187.2
eco_net_254,ss,740.1,131.5
eco_net_255,ss,740.1,131.5
eco_net_256,ss,755.9,213.8
eco_net_257,ss,755.9,144.8
eco_net_258,ss,755.9,144.8
eco_net_259,ss,743.2,182.8
eco_net_260,ss,752.6,132.0
eco_net_261,ss,752.6,132.0
eco_net_262,ss,743.2,152.7
eco_net_263,ss,743.2,152.7
eco_net_264,ss,825.9,144.2
eco_net_265,ss,802.4,144.2
eco_net_266,ss,807.1,171.5
eco_net_267,ss,807.1,171.5
eco_net_268,ss,837.3,170.9
eco_net_269,ss,837.3,123.0
eco_net_270,ss,837.3,123.0
eco_net_271,ss,898.8,134.8
eco_net_272,ss,842.8,134.8
eco_net_273,ss,882.9,150.9
eco_net_274,ss,808.5,150.9
eco_net_275,ss,868.1,67.1
eco_net_276,ss,857.6,146.2
eco_net_277,ss,900.2,119.4
eco_net_278,ss,660.9,119.4
eco_net_279,ss,641.2,119.4
eco_net_280,ss,868.1,89.9
eco_net_281,ss,914.9,52.0
eco_net_282,ss,737.4,121.3
eco_net_283,ss,880.5,108.3
eco_net_284,ss,650.0,91.6
eco_net_85,ss,786.6,68.9
eco_net_86,ss,647.4,68.3
eco_net_87,ss,646.2,65.4
eco_net_88,ss,649.0,66.1
eco_net_89,ss,646.2,198.5
eco_net_90,ss,728.6,55.6
eco_net_91,ss,728.6,67.7
eco_net_92,ss,740.5,64.8
eco_net_93,ss,646.2,148.7
eco_net_94,ss,646.2,148.7
eco_net_95,ss,780.9,52.4
eco_net_96,ss,780.9,61.5
eco_net_97,ss,610.9,64.0
eco_net_98,ss,602.3,48.1
eco_net_99,ss,620.0,52.0
eco_rdata_next_0,ss,695.8,48.1
eco_rdata_next_1,ss,737.4,52.0
eco_rdata_next_10,ss,752.9,56.4
eco_rdata_next_11,ss,759.4,61.5
eco_rdata_next_12,ss,814.2,70.6
eco_rdata_next_13,ss,799.0,69.5
eco_rdata_next_14,ss,759.0,69.5
eco_rdata_next_15,ss,747.9,71.8
eco_rdata_next_16,ss,650.4,88.0
eco_rdata_next_17,ss,736.2,69.5
eco_rdata_next_18,ss,688.8,85.9
eco_rdata_next_19,ss,792.1,62.6
eco_rdata_next_2,ss,799.9,50.5
eco_rdata_next_20,ss,760.8,76.1
eco_rdata_next_21,ss,779.6,78.2
eco_rdata_next_22,ss,814.9,77.1
eco_rdata_next_23,ss,699.7,86.7
eco_rdata_next_24,ss,706.0,90.2
eco_rdata_next_25,ss,708.1,70.2
eco_rdata_next_26,ss,753.5,89.1
eco_rdata_next_27,ss,702.4,94.3
eco_rdata_next_28,ss,705.0,106.3
eco_rdata_next_29,ss,695.2,77.4
eco_rdata_next_3,ss,757.0,79.7
eco_rdata_next_30,ss,742.6,64.9
eco_rdata_next_31,ss,710.5,89.9
eco_rdata_next_4,ss,759.8,72.1
eco_rdata_next_5,ss,751.8,78.6
eco_rdata_next_6,ss,783.8,58.8
eco_rdata_next_7,ss,727.8,85.1
eco_rdata_next_8,ss,753.2,61.0
eco_rdata_next_9,ss,787.8,72.5
eco_rresp_error_next,ss,1655.9,175.3
net10637,ss,301.2,45.9
net12915,ss,-,1271.9
net12920,ss,-,1204.1
net12975,ss,63.8,168.9
net12996,ss,90.2,187.1
net13023,ss,296.5,173.0
net13140,ss,340.4,118.1
net14203,ss,839.5,151.6
net14241,ss,882.4,115.3
net14412,ss,877.5,71.4
net14459,ss,875.0,71.7
net14605,ss,879.4,119.4
net14712,ss,872.7,74.3
net15398,ss,598.8,155.8
net17743,ss,2118.6,131.7
net18826,ss,942.4,134.2
net19482,ss,862.0,154.5
net6020,ss,103.4,296.9
net6024,ss,107.2,270.7
net658,ss,-,1378.9
net659,ss,-,1333.7
net660,ss,-,1338.1
net661,ss,-,1290.7
net662,ss,-,1201.0
net663,ss,-,1412.7
net664,ss,-,1363.4
net670,ss,-,1397.9
net671,ss,-,1290.3
net672,ss,-,1252.0
net673,ss,-,1188.9
net683,ss,-,1202.7
net685,ss,-,1154.5
net687,ss,-,1098.2
net691,ss,-,1080.7
net743,ss,-,1145.9
net756,ss,-,1236.3
net757,ss,-,1185.6
net782,ss,-,1290.2
net783,ss,-,1217.7
net784,ss,-,1161.7
net8053,ss,1510.3,322.0
net8056,ss,1731.3,198.2
net8164,ss,1598.6,303.9
net8165,ss,1600.2,352.8
net8166,ss,1552.5,403.9
net8167,ss,1532.0,374.3
net8168,ss,1544.2,380.1
net8255,ss,418.6,203.3
net8293,ss,1623.3,356.2
net8295,ss,1662.4,294.7
net8296,ss,1541.8,369.5
net8297,ss,1576.4,354.9
net8298,ss,1586.3,356.6
net8299,ss,1569.1,354.7
net8301,ss,475.3,316.8
net8544,ss,1712.3,296.2
net9083,ss,216.7,457.0
net9097,ss,164.2,545.5
net9119,ss,240.0,537.7
net9120,ss,48.7,435.9
net9130,ss,1907.5,125.2
net9146,ss,1758.4,168.2
net9189,ss,545.5,123.4
net9258,ss,1869.2,125.5
net9393,ss,100.7,572.1
net9424,ss,128.4,511.6
net9569,ss,1848.5,104.1
rst_core,ss,48.7,68.9
u_ctrl.axi_bresp\[1\],ss,868.9,122.8
u_seq.mx_ev\[46\],ss,938.2,80.9
u_seq.mx_ev\[80\],ss,889.2,130.0
u_seq.queue.message\[237\],ss,685.1,109.2
u_seq.queue.message\[75\],ss,534.2,85.6
u_seq.queue.slot\[7\].gate.enable,ss,48.7,118.1
