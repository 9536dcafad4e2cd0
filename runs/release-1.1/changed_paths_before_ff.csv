net,corner,setup_ps,hold_ps
_01224_,ff,2065.2,28.2
_01261_,ff,693.5,23.9
_01279_,ff,1966.1,29.6
_01281_,ff,2158.5,26.1
_01282_,ff,2185.5,24.4
_01290_,ff,2001.6,21.9
_01321_,ff,2159.9,35.8
_01322_,ff,2177.0,32.1
_01327_,ff,959.5,39.1
_01390_,ff,2173.5,38.0
_01398_,ff,2161.5,38.1
_01414_,ff,2137.0,35.6
_01417_,ff,2133.2,36.3
_01418_,ff,2177.6,31.6
_01423_,ff,2135.1,40.8
_01426_,ff,2160.5,33.7
_01524_,ff,745.8,19.4
_01532_,ff,782.8,19.9
_01533_,ff,817.0,18.6
_01534_,ff,811.8,21.2
_01535_,ff,811.4,22.9
_01537_,ff,852.0,18.2
_01538_,ff,880.4,16.2
_01539_,ff,889.2,25.8
_01540_,ff,896.6,21.4
_01541_,ff,922.4,20.7
_01542_,ff,924.9,19.7
_01557_,ff,736.3,28.1
_01563_,ff,813.5,20.7
_01566_,ff,846.7,19.6
_01567_,ff,854.3,20.7
_01568_,ff,878.6,18.9
_01569_,ff,892.3,22.9
_01570_,ff,896.0,19.7
_01584_,ff,729.2,44.4
_01587_,ff,731.7,22.5
_01590_,ff,771.4,22.8
_01591_,ff,775.3,21.0
_01592_,ff,778.0,17.8
_01593_,ff,810.7,21.0
_01594_,ff,805.0,25.3
_01595_,ff,807.4,23.4
_01600_,ff,888.0,18.2
_01601_,ff,910.6,20.3
_01622_,ff,773.5,43.4
_01623_,ff,816.3,20.4
_01624_,ff,810.8,23.2
_01625_,ff,815.3,22.2
_01626_,ff,837.9,44.3
_01627_,ff,846.8,17.5
_01629_,ff,890.5,21.8
_01630_,ff,895.9,19.0
_01649_,ff,751.8,24.5
_01652_,ff,792.4,20.9
_01655_,ff,832.5,21.7
_01658_,ff,863.0,19.8
_01659_,ff,865.0,20.7
_01660_,ff,883.3,23.2
_01661_,ff,902.8,17.7
_01664_,ff,935.4,20.1
_01666_,ff,970.7,24.1
_01687_,ff,816.8,23.7
_01688_,ff,840.7,23.4
_01689_,ff,848.4,18.5
_01692_,ff,889.6,23.0
_01693_,ff,918.2,23.7
_01694_,ff,916.0,23.0
_01695_,ff,945.0,26.7
_01737_,ff,945.4,19.5
_01748_,ff,929.5,15.0
_01755_,ff,918.8,24.2
_01767_,ff,1999.9,22.3
_01768_,ff,2006.1,20.3
_01769_,ff,1981.2,22.2
_01770_,ff,1993.3,16.7
_01771_,ff,1989.7,17.4
_01772_,ff,1989.4,18.5
_01773_,ff,1984.5,15.6
_01774_,ff,1991.4,18.2
_01775_,ff,2001.1,22.2
_01857_,ff,2152.4,23.4
_01862_,ff,2195.3,20.4
_01864_,ff,2181.9,33.7
_01865_,ff,2192.1,17.0
_01890_,ff,958.7,22.1
_04896_,ff,873.2,20.2
_05199_,ff,776.4,16.1
_05244_,ff,864.0,21.5
_05448_,ff,771.9,23.8
_05940_,ff,860.9,30.0
_06153_,ff,775.6,21.4
_06208_,ff,764.4,19.9
_06287_,ff,801.5,22.6
_06492_,ff,783.5,16.2
_06635_,ff,787.6,21.9
_06916_,ff,818.4,19.7
_06983_,ff,799.0,15.8
_06992_,ff,844.1,23.9
_07252_,ff,756.0,29.4
_07331_,ff,785.8,22.3
_07332_,ff,861.5,20.9
_07340_,ff,833.7,20.4
_07557_,ff,980.9,21.1
_07566_,ff,982.6,16.1
_07568_,ff,974.2,22.3
_07569_,ff,977.4,46.0
_10384_,ff,989.2,15.3
_13592_,ff,766.5,24.3
_13616_,ff,831.2,18.6
_13619_,ff,788.5,21.2
_13636_,ff,824.0,19.0
_13656_,ff,808.3,28.1
_13779_,ff,855.8,17.9
_13789_,ff,946.7,58.2
_13797_,ff,1040.6,21.4
_14019_,ff,976.3,33.9
_14020_,ff,952.5,34.8
_14021_,ff,947.5,34.5
_14023_,ff,940.3,36.8
_14024_,ff,963.5,37.0
_14025_,ff,959.8,34.2
_14026_,ff,979.7,28.4
_14027_,ff,969.2,34.8
_14029_,ff,965.5,39.7
_14030_,ff,952.3,37.5
_14031_,ff,933.0,41.4
_14032_,ff,936.9,34.7
_14034_,ff,973.8,33.2
_14035_,ff,974.2,27.1
_14036_,ff,975.4,30.7
_14038_,ff,960.9,33.4
_14039_,ff,972.9,40.4
_14040_,ff,957.9,38.2
_14041_,ff,958.5,34.0
_14042_,ff,963.9,35.4
_14043_,ff,968.8,36.7
_14044_,ff,955.1,37.6
_14045_,ff,970.1,39.2
_14046_,ff,971.8,34.4
_14047_,ff,971.4,33.0
_14048_,ff,965.7,34.2
_14160_,ff,622.4,57.3
_14161_,ff,637.2,39.0
_14177_,ff,740.5,41.5
_14200_,ff,645.1,43.3
_14202_,ff,713.3,38.0
_14203_,ff,635.7,57.9
_14260_,ff,701.7,40.3
_14464_,ff,2025.7,55.2
_14475_,ff,2078.8,43.0
_14512_,ff,895.4,71.4
_14522_,ff,959.5,34.0
_32210_,ff,866.3,131.6
_34148_,ff,443.4,148.3
_34819_,ff,501.7,136.2
_42362_,ff,1999.2,86.0
_42368_,ff,882.3,70.6
_42519_,ff,974.2,56.2
_42659_,ff,956.4,70.9
_42805_,ff,2009.4,111.3
_42806_,ff,2009.4,122.5
_42810_,ff,1984.5,116.7
_42815_,ff,2020.2,95.0
_42817_,ff,1981.2,99.5
_42839_,ff,953.0,35.0
_42882_,ff,968.8,36.0
_42898_,ff,959.8,65.6
_42900_,ff,2001.1,117.3
_42904_,ff,979.5,48.2
_42910_,ff,993.3,43.5
_42911_,ff,979.7,49.4
_42912_,ff,2019.3,92.1
_42916_,ff,969.2,52.2
_42917_,ff,969.2,39.4
_42924_,ff,2030.0,139.9
_42929_,ff,962.2,50.1
_42934_,ff,957.9,41.6
_42936_,ff,973.9,51.1
_42947_,ff,956.5,66.0
_42961_,ff,981.0,48.3
_42962_,ff,933.0,63.7
_42964_,ff,933.0,63.6
_42965_,ff,933.0,41.4
_42970_,ff,947.8,74.1
_42980_,ff,949.1,56.8
_42982_,ff,947.4,56.8
_42984_,ff,947.4,44.7
_42985_,ff,2023.9,91.0
_42987_,ff,981.2,53.1
_42991_,ff,973.8,40.4
_42998_,ff,974.2,45.3
_42999_,ff,2032.7,74.6
_43000_,ff,2001.7,87.2
_43001_,ff,1005.3,27.1
_43009_,ff,2001.6,92.4
_43012_,ff,973.1,48.1
_43019_,ff,954.0,54.6
_43020_,ff,954.0,48.1
_43021_,ff,954.0,44.9
_43050_,ff,957.9,39.5
_43387_,ff,686.9,46.9
_43388_,ff,686.9,53.2
_43389_,ff,686.9,54.2
_43390_,ff,686.9,47.5
_43392_,ff,686.9,43.7
_43409_,ff,823.6,58.0
_43416_,ff,893.8,43.8
_43443_,ff,686.3,53.0
_43445_,ff,751.8,47.4
_43448_,ff,686.3,38.7
_43484_,ff,870.7,55.0
_43575_,ff,679.9,52.1
_43576_,ff,679.9,50.0
_43578_,ff,679.9,37.4
_43592_,ff,828.6,33.4
_43594_,ff,816.0,57.3
_43597_,ff,864.7,56.3
_43599_,ff,876.1,50.1
_43627_,ff,693.5,54.5
_43630_,ff,693.5,56.4
_43631_,ff,693.5,49.1
_43633_,ff,693.5,49.4
_43634_,ff,693.5,46.8
_43635_,ff,693.5,50.4
_43639_,ff,693.5,47.1
_43651_,ff,870.7,39.2
_43653_,ff,879.7,57.6
_43656_,ff,907.6,35.2
_43660_,ff,916.1,57.0
_43669_,ff,925.3,38.0
_43688_,ff,690.8,51.9
_43690_,ff,690.8,53.1
_43707_,ff,824.6,58.5
_43709_,ff,879.5,36.9
_43741_,ff,690.9,57.3
_43743_,ff,740.4,56.0
_43744_,ff,690.9,45.4
_43745_,ff,690.9,56.9
_43749_,ff,690.9,38.9
_43769_,ff,887.1,49.2
_43771_,ff,887.1,56.9
_44376_,ff,2037.4,109.1
_44611_,ff,2047.8,107.4
_44613_,ff,2097.5,73.2
_45733_,ff,899.5,57.6
_46152_,ff,693.5,42.5
_46153_,ff,694.9,29.3
eco_clkbuf_clk_core_net,ff,-,-
eco_net_100,ff,-,-
eco_net_101,ff,-,-
eco_net_102,ff,-,-
eco_net_103,ff,-,-
eco_net_104,ff,-,-
eco_net_105,ff,-,-
eco_net_106,ff,-,-
eco_net_107,ff,-,-
eco_net_108,ff,-,-
eco_net_109,ff,-,-
eco_net_110,ff,-,-
eco_net_111,ff,-,-
eco_net_112,ff,-,-
eco_net_113,ff,-,-
eco_net_114,ff,-,-
eco_net_115,ff,-,-
eco_net_116,ff,-,-
eco_net_117,ff,-,-
eco_net_118,ff,-,-
eco_net_119,ff,-,-
eco_net_120,ff,-,-
eco_net_121,ff,-,-
eco_net_122,ff,-,-
eco_net_123,ff,-,-
eco_net_124,ff,-,-
eco_net_125,ff,-,-
eco_net_126,ff,-,-
eco_net_127,ff,-,-
eco_net_128,ff,-,-
eco_net_129,ff,-,-
eco_net_130,ff,-,-
eco_net_131,ff,-,-
eco_net_132,ff,-,-
eco_net_133,ff,-,-
eco_net_134,ff,-,-
eco_net_135,ff,-,-
eco_net_136,ff,-,-
eco_net_137,ff,-,-
eco_net_138,ff,-,-
eco_net_139,ff,-,-
eco_net_140,ff,-,-
eco_net_141,ff,-,-
eco_net_142,ff,-,-
eco_net_143,ff,-,-
eco_net_144,ff,-,-
eco_net_145,ff,-,-
eco_net_146,ff,-,-
eco_net_147,ff,-,-
eco_net_148,ff,-,-
eco_net_149,ff,-,-
eco_net_150,ff,-,-
eco_net_151,ff,-,-
eco_net_152,ff,-,-
eco_net_153,ff,-,-
eco_net_154,ff,-,-
eco_net_155,ff,-,-
eco_net_156,ff,-,-
eco_net_157,ff,-,-
eco_net_158,ff,-,-
eco_net_159,ff,-,-
eco_net_160,ff,-,-
eco_net_161,ff,-,-
eco_net_162,ff,-,-
eco_net_163,ff,-,-
eco_net_164,ff,-,-
eco_net_165,ff,-,-
eco_net_166,ff,-,-
eco_net_167,ff,-,-
eco_net_168,ff,-,-
eco_net_169,ff,-,-
eco_net_170,ff,-,-
eco_net_171,ff,-,-
eco_net_172,ff,-,-
eco_net_173,ff,-,-
eco_net_174,ff,-,-
eco_net_175,ff,-,-
eco_net_176,ff,-,-
eco_net_177,ff,-,-
eco_net_178,ff,-,-
eco_net_179,ff,-,-
eco_net_180,ff,-,-
eco_net_181,ff,-,-
eco_net_182,ff,-,-
eco_net_183,ff,-,-
eco_net_184,ff,-,-
eco_net_185,ff,-,-
eco_net_186,ff,-,-
eco_net_187,ff,-,-
eco_net_188,ff,-,-
eco_net_189,ff,-,-
eco_net_190,ff,-,-
eco_net_191,ff,-,-
eco_net_192,ff,-,-
eco_net_193,ff,-,-
eco_net_194,ff,-,-
eco_net_195,ff,-,-
eco_net_196,ff,-,-
eco_net_197,ff,-,-
eco_net_198,ff,-,-
eco_net_199,ff,-,-
eco_net_200,ff,-,-
eco_net_201,ff,-,-
eco_net_202,ff,-,-
eco_net_203,ff,-,-
eco_net_204,ff,-,-
eco_net_205,ff,-,-
eco_net_206,ff,-,-
eco_net_207,ff,-,-
eco_net_208,ff,-,-
eco_net_209,ff,-,-
eco_net_210,ff,-,-
eco_net_211,ff,-,-
eco_net_212,ff,-,-
eco_net_213,ff,-,-
eco_net_214,ff,-,-
eco_net_215,ff,-,-
eco_net_216,ff,-,-
eco_net_217,ff,-,-
eco_net_218,ff,-,-
eco_net_219,ff,-,-
eco_net_220,ff,-,-
eco_net_221,ff,-,-
eco_net_222,ff,-,-
eco_net_223,ff,-,-
eco_net_224,ff,-,-
eco_net_225,ff,-,-
eco_net_226,ff,-,-
eco_net_227,ff,-,-
eco_net_228,ff,-,-
eco_net_229,ff,-,-
eco_net_230,ff,-,-
eco_net_231,ff,-,-
eco_net_232,ff,-,-
eco_net_233,ff,-,-
eco_net_234,ff,-,-
eco_net_235,ff,-,-
eco_net_236,ff,-,-
eco_net_237,ff,-,-
eco_net_238,ff,-,-
eco_net_239,ff,-,-
eco_net_240,ff,-,-
eco_net_241,ff,-,-
eco_net_242,ff,-,-
eco_net_243,ff,-,-
eco_net_244,ff,-,-
eco_net_245,ff,-,-
eco_net_246,ff,-,-
eco_net_247,ff,-,-
eco_net_248,ff,-,-
eco_net_249,ff,-,-
eco_net_250,ff,-,-
eco_net_251,ff,-,-
eco_net_252,ff,-,-
eco_net_253,ff,-,-
eco_net_254,ff,-,-
eco_net_255,ff,-,-
eco_net_256,ff,-,-
eco_net_257,ff,-,-
eco_net_258,ff,-,-
eco_net_259,ff,-,-
eco_net_260,ff,-,-
eco_net_261,ff,-,-
eco_net_262,ff,-,-
eco_net_263,ff,-,-
eco_net_264,ff,-,-
eco_net_265,ff,-,-
eco_net_266,ff,-,-
eco_net_267,ff,-,-
eco_net_268,ff,-,-
eco_net_269,ff,-,-
eco_net_270,ff,-,-
eco_net_271,ff,-,-
eco_net_272,ff,-,-
eco_net_273,ff,-,-
eco_net_274,ff,-,-
eco_net_275,ff,-,-
eco_net_276,ff,-,-
eco_net_277,ff,-,-
eco_net_278,ff,-,-
eco_net_279,ff,-,-
eco_net_280,ff,-,-
eco_net_281,ff,-,-
eco_net_282,ff,-,-
eco_net_283,ff,-,-
eco_net_284,ff,-,-
eco_net_85,ff,-,-
eco_net_86,ff,-,-
eco_net_87,ff,-,-
eco_net_88,ff,-,-
eco_net_89,ff,-,-
eco_net_90,ff,-,-
eco_net_91,ff,-,-
eco_net_92,ff,-,-
eco_net_93,ff,-,-
eco_net_94,ff,-,-
eco_net_95,ff,-,-
eco_net_96,ff,-,-
eco_net_97,ff,-,-
eco_net_98,ff,-,-
eco_net_99,ff,-,-
eco_rdata_next_0,ff,-,-
eco_rdata_next_1,ff,-,-
eco_rdata_next_10,ff,-,-
eco_rdata_next_11,ff,-,-
eco_rdata_next_12,ff,-,-
eco_rdata_next_13,ff,-,-
eco_rdata_next_14,ff,-,-
eco_rdata_next_15,ff,-,-
eco_rdata_next_16,ff,-,-
eco_rdata_next_17,ff,-,-
eco_rdata_next_18,ff,-,-
eco_rdata_next_19,ff,-,-
eco_rdata_next_2,ff,-,-
eco_rdata_next_20,ff,-,-
eco_rdata_next_21,ff,-,-
eco_rdata_next_22,ff,-,-
eco_rdata_next_23,ff,-,-
eco_rdata_next_24,ff,-,-
eco_rdata_next_25,ff,-,-
eco_rdata_next_26,ff,-,-
eco_rdata_next_27,ff,-,-
eco_rdata_next_28,ff,-,-
eco_rdata_next_29,ff,-,-
eco_rdata_next_3,ff,-,-
eco_rdata_next_30,ff,-,-
eco_rdata_next_31,ff,-,-
eco_rdata_next_4,ff,-,-
eco_rdata_next_5,ff,-,-
eco_rdata_next_6,ff,-,-
eco_rdata_next_7,ff,-,-
eco_rdata_next_8,ff,-,-
eco_rdata_next_9,ff,-,-
eco_rresp_error_next,ff,-,-
net10637,ff,703.1,17.5
net12915,ff,-,807.2
net12920,ff,-,775.3
net12975,ff,494.6,73.6
net12996,ff,506.4,77.5
net13023,ff,627.2,75.8
net13140,ff,603.8,48.7
net14203,ff,990.9,56.9
net14241,ff,1006.3,46.0
net14412,ff,987.4,43.8
net14459,ff,982.6,47.2
net14605,ff,1004.3,49.3
net14712,ff,984.4,45.2
net15398,ff,865.7,55.5
net17743,ff,2218.8,58.2
net18826,ff,1043.0,59.1
net19482,ff,1000.9,64.7
net6020,ff,478.7,160.6
net6024,ff,479.8,147.7
net658,ff,-,875.5
net659,ff,-,845.0
net660,ff,-,845.9
net661,ff,-,824.5
net662,ff,-,798.1
net663,ff,-,928.2
net664,ff,-,888.1
net670,ff,-,889.4
net671,ff,-,847.9
net672,ff,-,834.1
net673,ff,-,786.3
net683,ff,-,794.3
net685,ff,-,764.9
net687,ff,-,716.0
net691,ff,-,692.1
net743,ff,-,748.1
net756,ff,-,765.4
net757,ff,-,737.1
net782,ff,-,818.4
net783,ff,-,760.3
net784,ff,-,721.5
net8053,ff,1981.2,133.8
net8056,ff,1997.0,87.0
net8164,ff,2021.6,124.7
net8165,ff,2018.0,140.4
net8166,ff,1996.6,170.3
net8167,ff,1996.3,145.5
net8168,ff,1991.5,158.4
net8255,ff,713.4,109.0
net8293,ff,2030.0,144.5
net8295,ff,2049.0,120.5
net8296,ff,1993.3,145.3
net8297,ff,1996.5,137.8
net8298,ff,2025.7,147.6
net8299,ff,2009.4,139.7
net8301,ff,738.4,153.2
net8544,ff,2065.2,117.8
net9083,ff,599.4,224.0
net9097,ff,545.3,309.4
net9119,ff,576.7,365.2
net9120,ff,428.7,290.2
net9130,ff,2103.5,56.3
net9146,ff,1966.1,91.0
net9189,ff,791.8,49.3
net9258,ff,2155.8,57.4
net9393,ff,443.4,347.3
net9424,ff,556.2,274.9
net9569,ff,2138.7,68.6
rst_core,ff,428.7,27.1
u_ctrl.axi_bresp\[1\],ff,946.7,58.3
u_seq.mx_ev\[46\],ff,1036.5,33.1
u_seq.mx_ev\[80\],ff,1015.4,51.6
u_seq.queue.message\[237\],ff,892.0,34.0
u_seq.queue.message\[75\],ff,813.9,17.9
u_seq.queue.slot\[7\].gate.enable,ff,428.7,45.6
