class,count,area_um2,internal_mw,leakage_mw,switching_mw,power_mw,share_pct
trunk and upper levels,377,107.18,1.7044,0.0020,0.5131,2.2195,31.70
leaf drivers,99,23.12,0.4075,0.0004,0.0594,0.4673,6.67
leaf pads,0,0.00,0.0000,0.0000,0.0000,0.0000,0.00
gate clones,1222,391.97,0.9504,0.0057,1.1558,2.1119,30.16
sink pins,12701,,0.0000,0.0000,1.1316,1.1316,16.16
wire,1609,,0.0000,0.0000,1.0720,1.0720,15.31
total,1698,,,,,7.0023,100.00
