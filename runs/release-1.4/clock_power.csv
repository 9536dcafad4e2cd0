class,count,area_um2,internal_mw,leakage_mw,switching_mw,power_mw,share_pct
trunk and upper levels,357,96.99,1.4680,0.0018,0.4996,1.9694,30.73
leaf drivers,101,23.66,0.4141,0.0004,0.0639,0.4785,7.47
leaf pads,60,4.37,0.0538,0.0000,0.0138,0.0676,1.06
gate clones,965,309.53,0.8462,0.0045,0.9128,1.7635,27.52
sink pins,12715,,0.0000,0.0000,1.1331,1.1331,17.68
wire,1384,,0.0000,0.0000,0.9962,0.9962,15.55
total,1483,,,,,6.4083,100.00
