class,count,area_um2,internal_mw,leakage_mw,switching_mw,power_mw,share_pct
trunk and upper levels,377,107.18,1.7045,0.0020,0.5131,2.2196,31.69
leaf drivers,99,23.12,0.4076,0.0004,0.0594,0.4674,6.67
leaf pads,0,0.00,0.0000,0.0000,0.0000,0.0000,0.00
gate clones,1222,391.97,0.9505,0.0057,1.1558,2.1119,30.15
sink pins,12703,,0.0000,0.0000,1.1319,1.1319,16.16
wire,1609,,0.0000,0.0000,1.0743,1.0743,15.34
total,1698,,,,,7.0051,100.00
