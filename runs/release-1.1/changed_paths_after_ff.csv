net,corner,setup_ps,hold_ps
_01224_,ff,2013.0,29.3
_01261_,ff,691.4,24.3
_01279_,ff,1979.8,30.4
_01281_,ff,2097.6,27.9
_01282_,ff,2155.1,24.7
_01290_,ff,1945.0,23.8
_01321_,ff,2101.0,36.5
_01322_,ff,2157.0,30.8
_01327_,ff,899.3,38.6
_01390_,ff,2148.4,35.9
_01398_,ff,2121.6,36.0
_01414_,ff,2119.6,35.3
_01417_,ff,2107.8,35.5
_01418_,ff,2144.8,33.1
_01423_,ff,2109.8,40.5
_01426_,ff,2112.6,35.1
_01524_,ff,743.4,19.6
_01532_,ff,780.8,19.9
_01533_,ff,814.9,18.9
_01534_,ff,809.9,21.6
_01535_,ff,804.6,19.5
_01537_,ff,850.4,18.6
_01538_,ff,880.0,16.3
_01539_,ff,889.1,25.7
_01540_,ff,895.6,22.0
_01541_,ff,922.2,20.8
_01542_,ff,924.8,19.8
_01557_,ff,733.3,28.8
_01563_,ff,811.1,21.3
_01566_,ff,846.5,19.4
_01567_,ff,852.8,21.3
_01568_,ff,877.9,19.0
_01569_,ff,891.7,22.8
_01570_,ff,895.4,19.8
_01584_,ff,728.5,43.2
_01587_,ff,729.0,22.7
_01590_,ff,768.8,23.3
_01591_,ff,772.4,21.5
_01592_,ff,775.5,18.2
_01593_,ff,808.3,21.7
_01594_,ff,802.8,25.7
_01595_,ff,805.7,24.4
_01600_,ff,887.9,18.2
_01601_,ff,911.3,20.3
_01622_,ff,775.1,42.2
_01623_,ff,815.5,21.2
_01624_,ff,810.6,23.4
_01625_,ff,814.4,23.0
_01626_,ff,837.9,44.5
_01627_,ff,846.5,17.9
_01629_,ff,890.8,21.8
_01630_,ff,897.0,18.4
_01649_,ff,749.0,24.4
_01652_,ff,790.6,21.0
_01655_,ff,829.3,22.7
_01658_,ff,861.2,20.1
_01659_,ff,862.7,21.5
_01660_,ff,882.3,23.2
_01661_,ff,902.2,17.7
_01664_,ff,924.4,20.2
_01666_,ff,922.4,23.9
_01687_,ff,812.1,18.9
_01688_,ff,837.9,23.8
_01689_,ff,842.8,5.0
_01692_,ff,889.5,22.5
_01693_,ff,917.6,23.5
_01694_,ff,898.4,23.4
_01695_,ff,902.7,26.6
_01737_,ff,944.5,20.3
_01748_,ff,928.1,15.8
_01755_,ff,918.3,23.8
_01767_,ff,1937.7,23.5
_01768_,ff,1944.5,24.3
_01769_,ff,1912.9,26.8
_01770_,ff,1926.8,18.8
_01771_,ff,1930.9,20.1
_01772_,ff,1929.5,21.2
_01773_,ff,1916.6,22.0
_01774_,ff,1928.1,21.2
_01775_,ff,1940.9,23.8
_01857_,ff,2125.4,25.1
_01862_,ff,2166.1,20.2
_01864_,ff,2154.1,33.4
_01865_,ff,2133.5,17.5
_01890_,ff,958.0,22.8
_04896_,ff,869.4,21.0
_05199_,ff,770.2,17.6
_05244_,ff,859.0,22.4
_05448_,ff,769.0,23.1
_05940_,ff,856.6,30.1
_06153_,ff,772.7,22.0
_06208_,ff,761.6,20.1
_06287_,ff,799.4,22.6
_06492_,ff,780.2,16.0
_06635_,ff,782.0,23.6
_06916_,ff,815.6,20.4
_06983_,ff,796.7,16.2
_06992_,ff,841.4,25.2
_07252_,ff,753.6,29.8
_07331_,ff,783.6,22.0
_07332_,ff,859.1,19.5
_07340_,ff,831.7,19.6
_07557_,ff,977.2,20.6
_07566_,ff,978.5,16.2
_07568_,ff,969.7,22.3
_07569_,ff,973.2,46.1
_10384_,ff,971.2,25.0
_13592_,ff,760.9,26.7
_13616_,ff,827.4,19.5
_13619_,ff,784.3,22.0
_13636_,ff,820.6,19.4
_13656_,ff,806.0,27.0
_13779_,ff,855.9,15.8
_13789_,ff,947.3,57.7
_13797_,ff,1015.6,26.6
_14019_,ff,893.8,96.0
_14020_,ff,904.0,75.9
_14021_,ff,895.1,73.7
_14023_,ff,896.4,72.0
_14024_,ff,902.7,80.5
_14025_,ff,898.4,80.3
_14026_,ff,950.5,54.7
_14027_,ff,934.8,62.2
_14029_,ff,940.0,58.6
_14030_,ff,893.5,81.8
_14031_,ff,911.1,60.9
_14032_,ff,873.1,81.0
_14034_,ff,930.5,74.2
_14035_,ff,942.9,56.9
_14036_,ff,954.4,48.2
_14038_,ff,917.6,67.4
_14039_,ff,939.2,66.2
_14040_,ff,921.4,64.3
_14041_,ff,905.0,76.1
_14042_,ff,932.7,55.8
_14043_,ff,917.7,75.0
_14044_,ff,926.5,58.4
_14045_,ff,923.6,76.7
_14046_,ff,940.9,57.2
_14047_,ff,910.0,61.5
_14048_,ff,892.2,74.8
_14160_,ff,628.7,57.5
_14161_,ff,642.8,39.4
_14177_,ff,748.9,41.0
_14200_,ff,653.4,43.9
_14202_,ff,722.5,37.4
_14203_,ff,644.2,58.7
_14260_,ff,711.9,40.1
_14464_,ff,1989.2,79.5
_14475_,ff,2079.6,42.1
_14512_,ff,882.2,73.8
_14522_,ff,899.3,81.4
_32210_,ff,863.0,134.7
_34148_,ff,465.1,149.9
_34819_,ff,500.3,138.4
_42362_,ff,1996.3,87.1
_42368_,ff,885.8,66.6
_42519_,ff,969.7,60.2
_42659_,ff,954.6,72.3
_42805_,ff,1946.9,147.6
_42806_,ff,1946.9,158.5
_42810_,ff,1916.6,150.4
_42815_,ff,1957.0,124.6
_42817_,ff,1912.9,131.6
_42839_,ff,914.2,67.4
_42882_,ff,918.3,74.1
_42898_,ff,898.4,116.8
_42900_,ff,1940.9,156.2
_42904_,ff,918.7,98.9
_42910_,ff,962.7,69.5
_42911_,ff,950.5,75.9
_42912_,ff,1990.8,115.4
_42916_,ff,934.8,80.3
_42917_,ff,934.8,65.9
_42924_,ff,1968.7,169.3
_42929_,ff,930.4,75.4
_42934_,ff,926.5,67.6
_42936_,ff,947.7,68.4
_42947_,ff,893.7,115.5
_42961_,ff,958.5,66.7
_42962_,ff,911.1,84.2
_42964_,ff,911.1,83.8
_42965_,ff,911.1,60.9
_42970_,ff,888.9,121.0
_42980_,ff,921.9,78.2
_42982_,ff,920.5,78.2
_42984_,ff,920.5,65.0
_42985_,ff,1978.3,130.4
_42987_,ff,932.2,90.7
_42991_,ff,930.5,80.1
_42998_,ff,942.9,69.4
_42999_,ff,1988.9,104.1
_43000_,ff,1969.2,113.3
_43001_,ff,972.7,56.9
_43009_,ff,1984.9,104.9
_43012_,ff,944.6,70.4
_43019_,ff,924.9,77.6
_43020_,ff,924.9,70.4
_43021_,ff,924.9,68.3
_43050_,ff,921.4,67.9
_43387_,ff,683.9,46.3
_43388_,ff,683.9,54.0
_43389_,ff,683.9,57.9
_43390_,ff,683.9,49.1
_43392_,ff,683.9,43.9
_43409_,ff,821.3,58.2
_43416_,ff,894.2,44.5
_43443_,ff,684.7,53.0
_43445_,ff,749.0,47.9
_43448_,ff,684.7,39.8
_43484_,ff,871.2,53.8
_43575_,ff,680.7,52.4
_43576_,ff,680.7,50.8
_43578_,ff,680.7,37.2
_43592_,ff,828.9,33.5
_43594_,ff,816.3,57.5
_43597_,ff,864.7,57.3
_43599_,ff,876.6,51.1
_43627_,ff,691.4,54.4
_43630_,ff,691.4,57.7
_43631_,ff,691.4,50.2
_43633_,ff,691.4,49.9
_43634_,ff,691.4,47.6
_43635_,ff,691.4,50.2
_43639_,ff,691.4,47.0
_43651_,ff,868.7,39.5
_43653_,ff,878.5,57.6
_43656_,ff,906.1,36.1
_43660_,ff,915.1,58.3
_43669_,ff,925.9,37.4
_43688_,ff,688.8,53.1
_43690_,ff,688.8,53.5
_43707_,ff,822.6,58.7
_43709_,ff,877.9,36.6
_43741_,ff,690.0,56.5
_43743_,ff,736.6,57.8
_43744_,ff,690.0,45.4
_43745_,ff,690.0,58.1
_43749_,ff,690.0,38.7
_43769_,ff,887.4,49.7
_43771_,ff,887.4,57.4
_44376_,ff,2040.0,109.6
_44611_,ff,2047.2,105.9
_44613_,ff,2099.5,73.9
_45733_,ff,897.3,58.0
_46152_,ff,691.4,42.8
_46153_,ff,692.8,29.5
eco_clkbuf_clk_core_net,ff,872.1,17.2
eco_net_100,ff,882.4,25.3
eco_net_101,ff,872.1,73.9
eco_net_102,ff,893.6,29.2
eco_net_103,ff,882.8,28.4
eco_net_104,ff,882.8,89.1
eco_net_105,ff,878.0,31.1
eco_net_106,ff,872.8,30.4
eco_net_107,ff,886.6,29.6
eco_net_108,ff,888.5,26.8
eco_net_109,ff,872.8,100.3
eco_net_110,ff,917.5,28.9
eco_net_111,ff,927.0,23.8
eco_net_112,ff,872.1,85.6
eco_net_113,ff,872.1,85.6
eco_net_114,ff,893.9,27.9
eco_net_115,ff,900.2,23.8
eco_net_116,ff,893.3,33.1
eco_net_117,ff,901.5,27.0
eco_net_118,ff,893.3,105.5
eco_net_119,ff,934.7,24.9
eco_net_120,ff,934.4,31.4
eco_net_121,ff,933.5,25.4
eco_net_122,ff,893.3,85.3
eco_net_123,ff,949.8,32.4
eco_net_124,ff,872.1,87.8
eco_net_125,ff,872.1,87.8
eco_net_126,ff,956.5,29.5
eco_net_127,ff,955.6,29.5
eco_net_128,ff,952.1,40.2
eco_net_129,ff,969.6,26.2
eco_net_130,ff,952.1,77.5
eco_net_131,ff,997.8,26.5
eco_net_132,ff,884.6,61.3
eco_net_133,ff,952.1,73.1
eco_net_134,ff,883.1,83.4
eco_net_135,ff,883.1,29.6
eco_net_136,ff,2079.1,83.6
eco_net_137,ff,2071.5,92.1
eco_net_138,ff,2078.3,83.3
eco_net_139,ff,2071.5,83.3
eco_net_140,ff,2096.1,81.0
eco_net_141,ff,2071.5,95.9
eco_net_142,ff,2071.5,97.5
eco_net_143,ff,2078.8,116.8
eco_net_144,ff,2084.3,97.5
eco_net_145,ff,997.8,39.5
eco_net_146,ff,988.2,47.9
eco_net_147,ff,2071.5,100.8
eco_net_148,ff,893.8,96.0
eco_net_149,ff,970.5,61.4
eco_net_150,ff,978.3,53.9
eco_net_151,ff,979.4,54.1
eco_net_152,ff,918.3,74.1
eco_net_153,ff,2071.8,100.1
eco_net_154,ff,992.4,45.8
eco_net_155,ff,982.6,50.8
eco_net_156,ff,984.2,49.4
eco_net_157,ff,985.8,48.6
eco_net_158,ff,983.2,50.4
eco_net_159,ff,989.1,46.2
eco_net_160,ff,2075.4,110.4
eco_net_161,ff,993.5,41.0
eco_net_162,ff,983.2,52.5
eco_net_163,ff,987.9,46.7
eco_net_164,ff,983.9,52.9
eco_net_165,ff,2077.2,95.9
eco_net_166,ff,988.6,46.6
eco_net_167,ff,996.5,43.0
eco_net_168,ff,930.5,74.2
eco_net_169,ff,995.8,42.1
eco_net_170,ff,942.9,56.9
eco_net_171,ff,985.8,46.5
eco_net_172,ff,990.7,45.1
eco_net_173,ff,1000.3,36.2
eco_net_174,ff,988.5,46.0
eco_net_175,ff,999.2,37.6
eco_net_176,ff,984.2,51.6
eco_net_177,ff,998.1,39.1
eco_net_178,ff,988.5,49.0
eco_net_179,ff,985.7,48.1
eco_net_180,ff,985.2,48.3
eco_net_181,ff,1003.4,34.4
eco_net_182,ff,892.2,74.8
eco_net_183,ff,2145.1,63.0
eco_net_184,ff,2157.2,79.1
eco_net_185,ff,2147.2,79.1
eco_net_186,ff,892.2,57.1
eco_net_187,ff,964.1,66.6
eco_net_188,ff,973.0,83.2
eco_net_189,ff,882.7,93.5
eco_net_190,ff,873.9,82.9
eco_net_191,ff,895.4,85.3
eco_net_192,ff,981.9,81.4
eco_net_193,ff,981.9,81.4
eco_net_194,ff,885.7,68.8
eco_net_195,ff,882.7,68.8
eco_net_196,ff,880.3,52.4
eco_net_197,ff,900.7,37.0
eco_net_198,ff,880.3,37.0
eco_net_199,ff,872.1,77.1
eco_net_200,ff,1019.7,48.6
eco_net_201,ff,873.9,78.7
eco_net_202,ff,872.1,48.6
eco_net_203,ff,886.7,92.0
eco_net_204,ff,877.5,77.1
eco_net_205,ff,875.3,85.8
eco_net_206,ff,875.3,85.8
eco_net_207,ff,948.5,71.7
eco_net_208,ff,879.8,57.5
eco_net_209,ff,879.8,29.6
eco_net_210,ff,964.1,78.2
eco_net_211,ff,882.3,57.3
eco_net_212,ff,880.0,57.3
eco_net_213,ff,892.6,70.7
eco_net_214,ff,887.0,70.7
eco_net_215,ff,887.0,70.7
eco_net_216,ff,994.1,82.7
eco_net_217,ff,894.2,73.8
eco_net_218,ff,886.9,73.8
eco_net_219,ff,886.9,73.8
eco_net_220,ff,891.3,72.7
eco_net_221,ff,888.0,72.7
eco_net_222,ff,888.0,72.7
eco_net_223,ff,873.0,69.1
eco_net_224,ff,873.0,69.1
eco_net_225,ff,887.2,51.5
eco_net_226,ff,887.2,51.5
eco_net_227,ff,875.3,65.3
eco_net_228,ff,875.3,65.3
eco_net_229,ff,938.5,90.8
eco_net_230,ff,877.8,77.9
eco_net_231,ff,894.8,50.6
eco_net_232,ff,894.8,50.6
eco_net_233,ff,877.8,71.3
eco_net_234,ff,877.8,71.3
eco_net_235,ff,891.4,77.8
eco_net_236,ff,891.4,60.4
eco_net_237,ff,891.4,60.4
eco_net_238,ff,880.1,83.4
eco_net_239,ff,880.1,83.4
eco_net_240,ff,877.5,74.5
eco_net_241,ff,877.5,74.5
eco_net_242,ff,914.6,69.4
eco_net_243,ff,904.4,36.6
eco_net_244,ff,904.4,36.6
eco_net_245,ff,929.2,71.9
eco_net_246,ff,929.2,71.9
eco_net_247,ff,907.6,84.8
eco_net_248,ff,907.6,68.0
eco_net_249,ff,915.6,53.9
eco_net_250,ff,915.6,53.9
eco_net_251,ff,907.6,83.3
eco_net_252,ff,907.6,83.3
eco_net_253,ff,907.6,83.3
eco_net_254,ff,940.0,57.6
eco_net_255,ff,939.7,57.6
eco_net_256,ff,950.1,100.3
eco_net_257,ff,950.1,64.0
eco_net_258,ff,950.1,64.0
eco_net_259,ff,940.6,82.2
eco_net_260,ff,947.2,58.0
eco_net_261,ff,947.2,58.0
eco_net_262,ff,940.6,68.7
eco_net_263,ff,940.6,68.7
eco_net_264,ff,983.8,61.5
eco_net_265,ff,973.0,61.5
eco_net_266,ff,971.4,77.3
eco_net_267,ff,971.4,77.3
eco_net_268,ff,992.2,75.6
eco_net_269,ff,992.2,54.1
eco_net_270,ff,992.2,54.1
eco_net_271,ff,1022.1,59.7
eco_net_272,ff,994.8,59.7
eco_net_273,ff,1006.2,68.2
eco_net_274,ff,973.0,68.2
eco_net_275,ff,978.3,27.8
eco_net_276,ff,1003.4,67.1
eco_net_277,ff,1018.5,52.3
eco_net_278,ff,891.6,52.3
eco_net_279,ff,885.3,52.3
eco_net_280,ff,978.3,54.1
eco_net_281,ff,1000.7,36.5
eco_net_282,ff,910.0,55.1
eco_net_283,ff,1015.6,44.1
eco_net_284,ff,882.2,34.4
eco_net_85,ff,964.1,29.6
eco_net_86,ff,898.5,28.8
eco_net_87,ff,895.4,27.4
eco_net_88,ff,897.6,27.8
eco_net_89,ff,895.4,92.3
eco_net_90,ff,938.0,17.2
eco_net_91,ff,938.2,28.5
eco_net_92,ff,943.6,27.5
eco_net_93,ff,895.4,76.8
eco_net_94,ff,895.4,76.8
eco_net_95,ff,962.8,21.6
eco_net_96,ff,962.8,45.1
eco_net_97,ff,875.7,26.7
eco_net_98,ff,872.1,25.9
eco_net_99,ff,882.0,24.2
eco_rdata_next_0,ff,892.2,32.6
eco_rdata_next_1,ff,910.0,36.5
eco_rdata_next_10,ff,917.6,36.2
eco_rdata_next_11,ff,924.9,45.1
eco_rdata_next_12,ff,954.4,46.5
eco_rdata_next_13,ff,942.9,42.1
eco_rdata_next_14,ff,930.5,43.0
eco_rdata_next_15,ff,920.5,46.6
eco_rdata_next_16,ff,873.1,52.9
eco_rdata_next_17,ff,911.1,46.7
eco_rdata_next_18,ff,893.5,52.5
eco_rdata_next_19,ff,940.0,41.0
eco_rdata_next_2,ff,940.9,34.4
eco_rdata_next_20,ff,926.5,46.2
eco_rdata_next_21,ff,934.8,50.4
eco_rdata_next_22,ff,950.5,48.6
eco_rdata_next_23,ff,898.4,49.4
eco_rdata_next_24,ff,902.7,50.8
eco_rdata_next_25,ff,896.4,45.8
eco_rdata_next_26,ff,918.3,54.1
eco_rdata_next_27,ff,895.1,53.9
eco_rdata_next_28,ff,904.0,61.4
eco_rdata_next_29,ff,893.8,47.9
eco_rdata_next_3,ff,923.6,48.3
eco_rdata_next_30,ff,914.2,39.5
eco_rdata_next_31,ff,899.3,54.1
eco_rdata_next_4,ff,926.5,48.1
eco_rdata_next_5,ff,917.7,49.0
eco_rdata_next_6,ff,932.7,39.1
eco_rdata_next_7,ff,905.0,51.6
eco_rdata_next_8,ff,921.4,37.6
eco_rdata_next_9,ff,939.2,46.0
eco_rresp_error_next,ff,1989.2,79.5
net10637,ff,698.9,17.2
net12915,ff,-,807.0
net12920,ff,-,771.6
net12975,ff,491.0,74.0
net12996,ff,504.1,75.4
net13023,ff,626.5,72.8
net13140,ff,620.5,45.2
net14203,ff,992.2,55.4
net14241,ff,1006.0,46.1
net14412,ff,984.8,46.0
net14459,ff,978.5,50.9
net14605,ff,1002.7,50.5
net14712,ff,981.1,48.0
net15398,ff,862.5,56.4
net17743,ff,2218.8,58.2
net18826,ff,1042.8,59.2
net19482,ff,1001.7,64.0
net6020,ff,491.3,162.5
net6024,ff,501.0,147.2
net658,ff,-,872.3
net659,ff,-,846.2
net660,ff,-,847.7
net661,ff,-,824.4
net662,ff,-,800.6
net663,ff,-,931.2
net664,ff,-,891.5
net670,ff,-,892.5
net671,ff,-,849.5
net672,ff,-,829.5
net673,ff,-,789.3
net683,ff,-,803.4
net685,ff,-,774.1
net687,ff,-,714.0
net691,ff,-,692.3
net743,ff,-,752.1
net756,ff,-,762.6
net757,ff,-,737.5
net782,ff,-,806.8
net783,ff,-,758.6
net784,ff,-,722.5
net8053,ff,1912.9,153.5
net8056,ff,2003.8,90.1
net8164,ff,1964.5,145.7
net8165,ff,1961.7,171.0
net8166,ff,1937.1,199.0
net8167,ff,1931.7,173.1
net8168,ff,1931.0,185.0
net8255,ff,711.3,109.9
net8293,ff,1968.7,169.3
net8295,ff,1988.3,139.9
net8296,ff,1922.3,174.2
net8297,ff,1948.2,165.8
net8298,ff,1948.9,176.6
net8299,ff,1946.9,165.1
net8301,ff,743.1,154.8
net8544,ff,2013.0,140.1
net9083,ff,595.6,220.0
net9097,ff,545.7,299.4
net9119,ff,592.5,356.5
net9120,ff,443.4,285.6
net9130,ff,2104.2,56.1
net9146,ff,1979.8,80.9
net9189,ff,782.0,53.3
net9258,ff,2087.2,56.3
net9393,ff,465.1,343.0
net9424,ff,543.9,275.0
net9569,ff,2072.7,70.8
rst_core,ff,443.4,29.6
u_ctrl.axi_bresp\[1\],ff,947.3,57.7
u_seq.mx_ev\[46\],ff,1040.5,29.8
u_seq.mx_ev\[80\],ff,1016.8,50.6
u_seq.queue.message\[237\],ff,890.0,32.8
u_seq.queue.message\[75\],ff,814.0,17.6
u_seq.queue.slot\[7\].gate.enable,ff,443.4,45.2
