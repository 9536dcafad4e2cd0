cell,vt,signoff_views,ff_delay_ps,tt_delay_ps,ss_delay_ps,area_um2,leakage_pw,internal_fj,power_uw,ff_ps_per_um2,ff_ps_per_uw
HB4xp67_ASAP7_75t_SRAM,SRAM,no,50.9,74.1,130.2,0.1021,10.5,0.254,0.0579,499,879
HB3xp67_ASAP7_75t_SRAM,SRAM,no,40.3,58.6,101.0,0.0875,10.4,0.242,0.0526,460,765
HB2xp67_ASAP7_75t_SRAM,SRAM,no,30.6,44.2,74.2,0.0729,10.4,0.227,0.0468,419,652
HB4xp67_ASAP7_75t_R,RVT,yes,41.2,56.5,95.8,0.1021,39.5,0.266,0.0614,404,671
HB3xp67_ASAP7_75t_R,RVT,yes,32.9,45.2,75.1,0.0875,40.0,0.250,0.0551,376,597
HB1xp67_ASAP7_75t_SRAM,SRAM,no,21.6,31.2,49.9,0.0583,11.3,0.213,0.0398,370,542
HB2xp67_ASAP7_75t_R,RVT,yes,25.1,34.8,56.0,0.0729,41.5,0.233,0.0485,345,518
HB4xp67_ASAP7_75t_L,LVT,yes,34.4,44.8,71.8,0.1021,361.7,0.292,0.0668,337,515
HB3xp67_ASAP7_75t_L,LVT,yes,27.4,36.1,56.8,0.0875,370.4,0.266,0.0586,314,468
HB1xp67_ASAP7_75t_R,RVT,yes,17.5,24.6,38.3,0.0583,51.2,0.218,0.0410,301,428
HB4xp67_ASAP7_75t_SL,SLVT,yes,30.5,38.3,58.4,0.1021,3644.8,0.371,0.0823,299,371
INVxp33_ASAP7_75t_SRAM pair,SRAM,no,25.6,37.3,58.6,0.0875,6.9,0.085,0.0296,293,866
HB2xp67_ASAP7_75t_L,LVT,yes,21.0,27.8,43.0,0.0729,391.2,0.242,0.0507,287,413
HB3xp67_ASAP7_75t_SL,SLVT,yes,24.3,30.7,46.5,0.0875,3738.8,0.320,0.0705,277,344
BUFx2_ASAP7_75t_SRAM,SRAM,no,19.2,27.6,44.2,0.0729,29.4,0.461,0.0811,263,237
HB2xp67_ASAP7_75t_SL,SLVT,yes,18.3,23.4,35.0,0.0729,3958.9,0.282,0.0605,251,302
HB1xp67_ASAP7_75t_L,LVT,yes,14.3,19.4,29.3,0.0583,503.1,0.230,0.0435,246,330
INVxp33_ASAP7_75t_R pair,RVT,yes,21.0,29.7,45.2,0.0875,34.1,0.085,0.0306,240,687
BUFx4_ASAP7_75t_SRAM,SRAM,no,24.2,34.2,56.0,0.1021,50.0,0.813,0.1301,237,186
INVxp67_ASAP7_75t_SRAM pair,SRAM,no,19.2,28.0,44.0,0.0875,13.7,0.124,0.0454,219,423
BUFx2_ASAP7_75t_R,RVT,yes,15.6,21.7,34.1,0.0729,136.4,0.480,0.0848,214,184
HB1xp67_ASAP7_75t_SL,SLVT,yes,12.3,16.0,23.8,0.0583,5105.4,0.272,0.0541,211,227
BUFx3_ASAP7_75t_SRAM,SRAM,no,18.0,25.7,41.2,0.0875,44.1,0.671,0.1131,206,159
INVxp33_ASAP7_75t_L pair,LVT,yes,17.3,23.7,35.1,0.0875,335.4,0.096,0.0329,197,524
INVx1_ASAP7_75t_SRAM pair,SRAM,no,17.2,25.1,39.7,0.0875,20.6,0.163,0.0620,197,278
BUFx4_ASAP7_75t_R,RVT,yes,20.1,27.3,43.1,0.1021,238.7,0.867,0.1387,197,145
BUFx2_ASAP7_75t_L,LVT,yes,12.8,17.2,26.2,0.0729,1341.6,0.530,0.0934,175,137
INVxp67_ASAP7_75t_R pair,RVT,yes,15.3,21.8,33.8,0.0875,68.2,0.127,0.0478,175,321
INVxp33_ASAP7_75t_SL pair,SLVT,yes,15.0,19.7,28.7,0.0875,3402.4,0.134,0.0417,171,359
BUFx3_ASAP7_75t_R,RVT,yes,14.6,20.2,31.8,0.0875,204.6,0.704,0.1192,167,122
BUFx4_ASAP7_75t_L,LVT,yes,17.0,22.2,33.6,0.1021,2347.8,1.040,0.1654,167,103
INVx1_ASAP7_75t_R pair,RVT,yes,13.5,19.4,30.4,0.0875,102.3,0.170,0.0657,155,206
BUFx2_ASAP7_75t_SL,SLVT,yes,11.1,14.3,21.3,0.0729,13615.1,0.682,0.1273,152,87
BUFx4f_ASAP7_75t_SRAM,SRAM,no,17.7,25.3,40.6,0.1166,54.9,0.856,0.1510,152,117
BUFx4_ASAP7_75t_SL,SLVT,yes,15.4,19.3,28.0,0.1021,23827.7,1.517,0.2535,151,61
INVxp67_ASAP7_75t_L pair,LVT,yes,12.3,16.9,25.6,0.0875,670.8,0.155,0.0533,141,231
BUFx3_ASAP7_75t_L,LVT,yes,11.9,15.9,24.4,0.0875,2012.4,0.788,0.1334,136,89
INVx1_ASAP7_75t_L pair,LVT,yes,10.8,14.9,22.6,0.0875,1006.2,0.215,0.0744,123,145
BUFx4f_ASAP7_75t_R,RVT,yes,14.3,19.9,31.4,0.1166,272.9,0.898,0.1588,123,90
INVxp67_ASAP7_75t_SL pair,SLVT,yes,10.6,14.0,20.7,0.0875,6804.9,0.239,0.0721,121,147
BUFx3_ASAP7_75t_SL,SLVT,yes,10.4,13.3,19.9,0.0875,20422.7,1.031,0.1863,119,56
INVx1_ASAP7_75t_SL pair,SLVT,yes,9.1,12.1,18.1,0.0875,10207.3,0.352,0.1043,105,88
BUFx4f_ASAP7_75t_L,LVT,yes,11.7,15.6,24.0,0.1166,2683.2,0.997,0.1760,100,66
BUFx4f_ASAP7_75t_SL,SLVT,yes,10.2,13.0,19.5,0.1166,27230.2,1.313,0.2455,87,41
