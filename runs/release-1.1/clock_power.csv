class,count,area_um2,internal_mw,leakage_mw,switching_mw,power_mw,share_pct
trunk and upper levels,221,51.38,1.0302,0.0008,0.1545,1.1856,6.13
leaf drivers,97,22.35,0.3982,0.0004,0.0551,0.4537,2.34
leaf pads,2257,592.33,11.0578,0.0091,2.2925,13.3594,69.03
gate clones,1146,367.59,0.8781,0.0053,1.0839,1.9673,10.17
sink pins,12684,,0.0000,0.0000,1.1298,1.1298,5.84
wire,3691,,0.0000,0.0000,1.2561,1.2561,6.49
total,3721,,,,,19.3519,100.00
