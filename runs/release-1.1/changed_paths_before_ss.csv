net,corner,setup_ps,hold_ps
_01224_,ss,1821.3,66.7
_01261_,ss,293.7,58.0
_01279_,ss,1751.2,68.7
_01281_,ss,1997.2,62.4
_01282_,ss,2046.3,60.2
_01290_,ss,1679.4,55.2
_01321_,ss,2002.7,80.0
_01322_,ss,2027.3,72.6
_01327_,ss,833.1,89.0
_01390_,ss,2038.2,84.0
_01398_,ss,2012.3,83.8
_01414_,ss,1968.5,80.6
_01417_,ss,1953.1,81.7
_01418_,ss,2045.5,74.7
_01423_,ss,1949.1,85.8
_01426_,ss,2012.3,77.1
_01524_,ss,386.7,48.4
_01532_,ss,455.4,50.7
_01533_,ss,527.0,48.4
_01534_,ss,518.3,53.3
_01535_,ss,515.6,57.3
_01537_,ss,592.9,46.9
_01538_,ss,643.7,45.8
_01539_,ss,662.3,60.5
_01540_,ss,674.5,53.5
_01541_,ss,724.3,52.4
_01542_,ss,728.4,50.9
_01557_,ss,367.7,60.1
_01563_,ss,520.6,52.3
_01566_,ss,585.0,52.1
_01567_,ss,595.1,51.9
_01568_,ss,639.5,51.7
_01569_,ss,668.5,56.2
_01570_,ss,676.2,46.7
_01584_,ss,362.9,89.4
_01587_,ss,364.8,55.7
_01590_,ss,441.3,56.0
_01591_,ss,447.9,40.7
_01592_,ss,452.7,32.8
_01593_,ss,516.8,44.3
_01594_,ss,508.5,58.1
_01595_,ss,510.2,56.9
_01600_,ss,665.6,47.4
_01601_,ss,714.3,51.0
_01622_,ss,439.9,91.2
_01623_,ss,523.6,51.7
_01624_,ss,514.5,57.2
_01625_,ss,521.0,54.7
_01626_,ss,570.0,103.5
_01627_,ss,586.2,46.0
_01629_,ss,665.4,54.5
_01630_,ss,675.5,48.8
_01649_,ss,402.4,58.8
_01652_,ss,483.9,52.8
_01655_,ss,559.2,53.8
_01658_,ss,619.7,51.4
_01659_,ss,623.2,51.6
_01660_,ss,660.4,57.0
_01661_,ss,694.2,52.3
_01664_,ss,757.5,51.0
_01666_,ss,828.1,57.8
_01687_,ss,524.8,58.8
_01688_,ss,572.5,58.3
_01689_,ss,586.2,49.5
_01692_,ss,665.5,53.6
_01693_,ss,720.3,55.5
_01694_,ss,714.6,57.2
_01695_,ss,774.5,58.8
_01737_,ss,863.9,50.7
_01748_,ss,832.1,42.4
_01755_,ss,810.9,59.7
_01767_,ss,1682.6,55.6
_01768_,ss,1687.6,50.9
_01769_,ss,1648.0,55.6
_01770_,ss,1669.2,45.7
_01771_,ss,1676.6,46.3
_01772_,ss,1674.0,48.4
_01773_,ss,1662.8,43.1
_01774_,ss,1672.9,47.4
_01775_,ss,1675.0,55.6
_01857_,ss,1981.8,58.0
_01862_,ss,2068.7,51.2
_01864_,ss,2046.4,73.9
_01865_,ss,2066.2,45.0
_01890_,ss,729.9,57.9
_04896_,ss,655.2,52.5
_05199_,ss,536.4,49.0
_05244_,ss,640.4,55.7
_05448_,ss,493.9,60.4
_05940_,ss,632.2,68.0
_06153_,ss,519.2,54.2
_06208_,ss,526.4,53.1
_06287_,ss,563.4,56.1
_06492_,ss,521.1,45.0
_06635_,ss,542.4,54.5
_06916_,ss,581.2,51.0
_06983_,ss,562.2,44.3
_06992_,ss,609.8,57.9
_07252_,ss,508.4,68.3
_07331_,ss,536.6,57.6
_07332_,ss,635.2,54.4
_07340_,ss,589.4,54.1
_07557_,ss,872.2,53.7
_07566_,ss,880.1,44.9
_07568_,ss,860.1,56.8
_07569_,ss,867.0,81.3
_10384_,ss,836.5,44.1
_13592_,ss,514.0,61.2
_13616_,ss,625.2,48.1
_13619_,ss,553.4,54.6
_13636_,ss,615.3,49.1
_13656_,ss,579.1,67.9
_13779_,ss,670.2,59.3
_13789_,ss,867.8,123.7
_13797_,ss,938.0,55.8
_14019_,ss,867.1,64.4
_14020_,ss,815.0,54.0
_14021_,ss,808.0,79.5
_14023_,ss,806.4,83.9
_14024_,ss,833.7,85.3
_14025_,ss,828.4,72.6
_14026_,ss,881.0,34.4
_14027_,ss,847.5,46.7
_14029_,ss,843.3,65.2
_14030_,ss,811.5,85.1
_14031_,ss,780.5,55.9
_14032_,ss,783.1,79.3
_14034_,ss,853.7,44.3
_14035_,ss,864.0,32.8
_14036_,ss,857.5,40.7
_14038_,ss,838.4,71.2
_14039_,ss,856.6,61.4
_14040_,ss,827.8,60.1
_14041_,ss,834.5,77.2
_14042_,ss,846.7,68.2
_14043_,ss,854.4,72.4
_14044_,ss,817.7,60.5
_14045_,ss,848.8,70.1
_14046_,ss,862.0,54.6
_14047_,ss,857.6,47.9
_14048_,ss,850.5,66.6
_14160_,ss,371.7,130.1
_14161_,ss,361.7,90.8
_14177_,ss,516.3,97.8
_14200_,ss,368.6,100.5
_14202_,ss,488.0,91.0
_14203_,ss,382.5,131.6
_14260_,ss,476.1,94.3
_14464_,ss,1730.4,126.3
_14475_,ss,1845.2,99.2
_14512_,ss,677.0,162.0
_14522_,ss,833.1,77.9
_32210_,ss,638.7,255.1
_34148_,ss,46.1,276.0
_34819_,ss,135.7,260.2
_42362_,ss,1726.6,191.2
_42368_,ss,575.8,179.2
_42519_,ss,860.1,90.3
_42659_,ss,840.7,102.5
_42805_,ss,1697.4,226.4
_42806_,ss,1698.0,257.9
_42810_,ss,1662.8,236.4
_42815_,ss,1725.7,209.0
_42817_,ss,1648.0,217.9
_42839_,ss,820.2,48.1
_42882_,ss,856.2,45.6
_42898_,ss,828.4,117.9
_42900_,ss,1675.0,264.8
_42904_,ss,876.9,78.9
_42910_,ss,906.0,62.0
_42911_,ss,881.0,68.3
_42912_,ss,1748.0,192.7
_42916_,ss,847.5,84.8
_42917_,ss,847.5,56.3
_42924_,ss,1755.2,289.9
_42929_,ss,831.1,76.5
_42934_,ss,823.4,63.0
_42936_,ss,854.2,84.2
_42947_,ss,818.4,110.4
_42961_,ss,883.2,70.3
_42962_,ss,780.5,103.7
_42964_,ss,780.5,96.5
_42965_,ss,780.5,55.9
_42970_,ss,798.4,124.6
_42980_,ss,806.2,90.4
_42982_,ss,802.0,90.4
_42984_,ss,802.0,66.8
_42985_,ss,1750.2,196.5
_42987_,ss,883.5,79.9
_42991_,ss,853.7,63.8
_42998_,ss,864.0,68.4
_42999_,ss,1760.0,167.2
_43000_,ss,1706.9,190.3
_43001_,ss,918.9,32.8
_43009_,ss,1706.6,201.7
_43012_,ss,850.5,82.3
_43019_,ss,818.0,86.3
_43020_,ss,818.0,76.5
_43021_,ss,818.0,76.5
_43050_,ss,827.8,60.1
_43387_,ss,289.3,114.0
_43388_,ss,289.3,119.5
_43389_,ss,289.3,119.8
_43390_,ss,289.3,110.8
_43392_,ss,289.3,110.1
_43409_,ss,546.0,131.7
_43416_,ss,678.1,103.0
_43443_,ss,276.3,129.0
_43445_,ss,401.5,113.1
_43448_,ss,276.3,97.7
_43484_,ss,623.7,128.7
_43575_,ss,255.1,116.3
_43576_,ss,255.1,111.7
_43578_,ss,255.1,98.4
_43592_,ss,547.5,84.4
_43594_,ss,525.2,130.1
_43597_,ss,611.6,134.2
_43599_,ss,639.2,112.2
_43627_,ss,293.3,131.6
_43630_,ss,293.3,122.5
_43631_,ss,293.3,115.0
_43633_,ss,293.3,110.6
_43634_,ss,293.3,114.4
_43635_,ss,293.3,111.2
_43639_,ss,293.3,102.1
_43651_,ss,621.3,91.3
_43653_,ss,639.1,130.9
_43656_,ss,693.3,86.1
_43660_,ss,705.2,131.0
_43669_,ss,724.7,91.0
_43688_,ss,285.3,120.0
_43690_,ss,285.3,118.3
_43707_,ss,537.7,132.8
_43709_,ss,641.5,88.4
_43741_,ss,280.8,129.0
_43743_,ss,372.5,123.4
_43744_,ss,280.8,113.8
_43745_,ss,280.8,125.7
_43749_,ss,280.8,101.3
_43769_,ss,649.6,110.3
_43771_,ss,649.6,129.5
_44376_,ss,1773.8,241.9
_44611_,ss,1803.5,260.0
_44613_,ss,1892.2,162.2
_45733_,ss,733.4,141.5
_46152_,ss,293.3,97.8
_46153_,ss,297.8,73.1
eco_clkbuf_clk_core_net,ss,-,-
eco_net_100,ss,-,-
eco_net_101,ss,-,-
eco_net_102,ss,-,-
eco_net_103,ss,-,-
eco_net_104,ss,-,-
eco_net_105,ss,-,-
eco_net_106,ss,-,-
eco_net_107,ss,-,-
eco_net_108,ss,-,-
eco_net_109,ss,-,-
eco_net_110,ss,-,-
eco_net_111,ss,-,-
eco_net_112,ss,-,-
eco_net_113,ss,-,-
eco_net_114,ss,-,-
eco_net_115,ss,-,-
eco_net_116,ss,-,-
eco_net_117,ss,-,-
eco_net_118,ss,-,-
eco_net_119,ss,-,-
eco_net_120,ss,-,-
eco_net_121,ss,-,-
eco_net_122,ss,-,-
eco_net_123,ss,-,-
eco_net_124,ss,-,-
eco_net_125,ss,-,-
eco_net_126,ss,-,-
eco_net_127,ss,-,-
eco_net_128,ss,-,-
eco_net_129,ss,-,-
eco_net_130,ss,-,-
eco_net_131,ss,-,-
eco_net_132,ss,-,-
eco_net_133,ss,-,-
eco_net_134,ss,-,-
eco_net_135,ss,-,-
eco_net_136,ss,-,-
eco_net_137,ss,-,-
eco_net_138,ss,-,-
eco_net_139,ss,-,-
eco_net_140,ss,-,-
eco_net_141,ss,-,-
eco_net_142,ss,-,-
eco_net_143,ss,-,-
eco_net_144,ss,-,-
eco_net_145,ss,-,-
eco_net_146,ss,-,-
eco_net_147,ss,-,-
eco_net_148,ss,-,-
eco_net_149,ss,-,-
eco_net_150,ss,-,-
eco_net_151,ss,-,-
eco_net_152,ss,-,-
eco_net_153,ss,-,-
eco_net_154,ss,-,-
eco_net_155,ss,-,-
eco_net_156,ss,-,-
eco_net_157,ss,-,-
eco_net_158,ss,-,-
eco_net_159,ss,-,-
eco_net_160,ss,-,-
eco_net_161,ss,-,-
eco_net_162,ss,-,-
eco_net_163,ss,-,-
eco_net_164,ss,-,-
eco_net_165,ss,-,-
eco_net_166,ss,-,-
eco_net_167,ss,-,-
eco_net_168,ss,-,-
eco_net_169,ss,-,-
eco_net_170,ss,-,-
eco_net_171,ss,-,-
eco_net_172,ss,-,-
eco_net_173,ss,-,-
eco_net_174,ss,-,-
eco_net_175,ss,-,-
eco_net_176,ss,-,-
eco_net_177,ss,-,-
eco_net_178,ss,-,-
eco_net_179,ss,-,-
eco_net_180,ss,-,-
eco_net_181,ss,-,-
eco_net_182,ss,-,-
eco_net_183,ss,-,-
eco_net_184,ss,-,-
eco_net_185,ss,-,-
eco_net_186,ss,-,-
eco_net_187,ss,-,-
eco_net_188,ss,-,-
eco_net_189,ss,-,-
eco_net_190,ss,-,-
eco_net_191,ss,-,-
eco_net_192,ss,-,-
eco_net_193,ss,-,-
eco_net_194,ss,-,-
eco_net_195,ss,-,-
eco_net_196,ss,-,-
eco_net_197,ss,-,-
eco_net_198,ss,-,-
eco_net_199,ss,-,-
eco_net_200,ss,-,-
eco_net_201,ss,-,-
eco_net_202,ss,-,-
eco_net_203,ss,-,-
eco_net_204,ss,-,-
eco_net_205,ss,-,-
eco_net_206,ss,-,-
eco_net_207,ss,-,-
eco_net_208,ss,-,-
eco_net_209,ss,-,-
eco_net_210,ss,-,-
eco_net_211,ss,-,-
eco_net_212,ss,-,-
eco_net_213,ss,-,-
eco_net_214,ss,-,-
eco_net_215,ss,-,-
eco_net_216,ss,-,-
eco_net_217,ss,-,-
eco_net_218,ss,-,-
eco_net_219,ss,-,-
eco_net_220,ss,-,-
eco_net_221,ss,-,-
eco_net_222,ss,-,-
eco_net_223,ss,-,-
eco_net_224,ss,-,-
eco_net_225,ss,-,-
eco_net_226,ss,-,-
eco_net_227,ss,-,-
eco_net_228,ss,-,-
eco_net_229,ss,-,-
eco_net_230,ss,-,-
eco_net_231,ss,-,-
eco_net_232,ss,-,-
eco_net_233,ss,-,-
eco_net_234,ss,-,-
eco_net_235,ss,-,-
eco_net_236,ss,-,-
eco_net_237,ss,-,-
eco_net_238,ss,-,-
eco_net_239,ss,-,-
eco_net_240,ss,-,-
eco_net_241,ss,-,-
eco_net_242,ss,-,-
eco_net_243,ss,-,-
eco_net_244,ss,-,-
eco_net_245,ss,-,-
eco_net_246,ss,-,-
eco_net_247,ss,-,-
eco_net_248,ss,-,-
eco_net_249,ss,-,-
eco_net_250,ss,-,-
eco_net_251,ss,-,-
eco_net_252,ss,-,-
eco_net_253,ss,-,-
eco_net_254,ss,-,-
eco_net_255,ss,-,-
eco_net_256,ss,-,-
eco_net_257,ss,-,-
eco_net_258,ss,-,-
eco_net_259,ss,-,-
eco_net_260,ss,-,-
eco_net_261,ss,-,-
eco_net_262,ss,-,-
eco_net_263,ss,-,-
eco_net_264,ss,-,-
eco_net_265,ss,-,-
eco_net_266,ss,-,-
eco_net_267,ss,-,-
eco_net_268,ss,-,-
eco_net_269,ss,-,-
eco_net_270,ss,-,-
eco_net_271,ss,-,-
eco_net_272,ss,-,-
eco_net_273,ss,-,-
eco_net_274,ss,-,-
eco_net_275,ss,-,-
eco_net_276,ss,-,-
eco_net_277,ss,-,-
eco_net_278,ss,-,-
eco_net_279,ss,-,-
eco_net_280,ss,-,-
eco_net_281,ss,-,-
eco_net_282,ss,-,-
eco_net_283,ss,-,-
eco_net_284,ss,-,-
eco_net_85,ss,-,-
eco_net_86,ss,-,-
eco_net_87,ss,-,-
eco_net_88,ss,-,-
eco_net_89,ss,-,-
eco_net_90,ss,-,-
eco_net_91,ss,-,-
eco_net_92,ss,-,-
eco_net_93,ss,-,-
eco_net_94,ss,-,-
eco_net_95,ss,-,-
eco_net_96,ss,-,-
eco_net_97,ss,-,-
eco_net_98,ss,-,-
eco_net_99,ss,-,-
eco_rdata_next_0,ss,-,-
eco_rdata_next_1,ss,-,-
eco_rdata_next_10,ss,-,-
eco_rdata_next_11,ss,-,-
eco_rdata_next_12,ss,-,-
eco_rdata_next_13,ss,-,-
eco_rdata_next_14,ss,-,-
eco_rdata_next_15,ss,-,-
eco_rdata_next_16,ss,-,-
eco_rdata_next_17,ss,-,-
eco_rdata_next_18,ss,-,-
eco_rdata_next_19,ss,-,-
eco_rdata_next_2,ss,-,-
eco_rdata_next_20,ss,-,-
eco_rdata_next_21,ss,-,-
eco_rdata_next_22,ss,-,-
eco_rdata_next_23,ss,-,-
eco_rdata_next_24,ss,-,-
eco_rdata_next_25,ss,-,-
eco_rdata_next_26,ss,-,-
eco_rdata_next_27,ss,-,-
eco_rdata_next_28,ss,-,-
eco_rdata_next_29,ss,-,-
eco_rdata_next_3,ss,-,-
eco_rdata_next_30,ss,-,-
eco_rdata_next_31,ss,-,-
eco_rdata_next_4,ss,-,-
eco_rdata_next_5,ss,-,-
eco_rdata_next_6,ss,-,-
eco_rdata_next_7,ss,-,-
eco_rdata_next_8,ss,-,-
eco_rdata_next_9,ss,-,-
eco_rresp_error_next,ss,-,-
net10637,ss,309.4,46.0
net12915,ss,-,1271.9
net12920,ss,-,1208.2
net12975,ss,66.7,168.7
net12996,ss,91.8,190.1
net13023,ss,297.2,176.4
net13140,ss,310.6,123.1
net14203,ss,837.8,153.5
net14241,ss,881.5,115.9
net14412,ss,880.0,69.6
net14459,ss,880.1,67.4
net14605,ss,882.8,117.4
net14712,ss,877.0,71.0
net15398,ss,605.6,151.0
net17743,ss,2118.5,131.8
net18826,ss,942.8,133.6
net19482,ss,860.9,155.7
net6020,ss,106.2,293.9
net6024,ss,108.4,271.1
net658,ss,-,1377.6
net659,ss,-,1326.9
net660,ss,-,1329.0
net661,ss,-,1288.5
net662,ss,-,1198.3
net663,ss,-,1408.4
net664,ss,-,1359.3
net670,ss,-,1393.2
net671,ss,-,1291.6
net672,ss,-,1252.6
net673,ss,-,1185.3
net683,ss,-,1194.0
net685,ss,-,1144.8
net687,ss,-,1097.1
net691,ss,-,1080.3
net743,ss,-,1141.2
net756,ss,-,1237.5
net757,ss,-,1185.1
net782,ss,-,1302.0
net783,ss,-,1219.1
net784,ss,-,1160.4
net8053,ss,1648.0,282.1
net8056,ss,1726.1,189.9
net8164,ss,1730.4,258.4
net8165,ss,1722.0,288.0
net8166,ss,1685.8,345.1
net8167,ss,1670.4,316.7
net8168,ss,1673.4,330.6
net8255,ss,420.7,202.0
net8293,ss,1755.2,297.1
net8295,ss,1790.1,254.7
net8296,ss,1680.8,310.5
net8297,ss,1692.2,296.6
net8298,ss,1736.4,305.5
net8299,ss,1698.0,299.1
net8301,ss,472.2,311.6
net8544,ss,1821.3,249.1
net9083,ss,219.9,458.6
net9097,ss,163.3,545.1
net9119,ss,249.3,557.6
net9120,ss,15.1,451.4
net9130,ss,1906.6,125.4
net9146,ss,1751.2,174.6
net9189,ss,562.9,117.5
net9258,ss,2008.3,125.1
net9393,ss,78.9,583.0
net9424,ss,135.7,512.4
net9569,ss,1997.3,143.4
rst_core,ss,15.1,63.7
u_ctrl.axi_bresp\[1\],ss,867.8,123.7
u_seq.mx_ev\[46\],ss,929.8,86.8
u_seq.mx_ev\[80\],ss,887.2,131.4
u_seq.queue.message\[237\],ss,688.6,110.3
u_seq.queue.message\[75\],ss,533.8,86.0
u_seq.queue.slot\[7\].gate.enable,ss,22.4,119.1
