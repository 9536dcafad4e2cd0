target_ps,cell,count,ff_delay_ps,tt_delay_ps,ss_delay_ps,area_um2,power_uw
10,HB4xp67_ASAP7_75t_R,1,41.2,56.5,95.8,0.1021,0.0614
20,HB4xp67_ASAP7_75t_R,1,41.2,56.5,95.8,0.1021,0.0614
30,HB4xp67_ASAP7_75t_R,1,41.2,56.5,95.8,0.1021,0.0614
40,HB4xp67_ASAP7_75t_R,1,41.2,56.5,95.8,0.1021,0.0614
10,HB3xp67_ASAP7_75t_R,1,32.9,45.2,75.1,0.0875,0.0551
20,HB3xp67_ASAP7_75t_R,1,32.9,45.2,75.1,0.0875,0.0551
30,HB3xp67_ASAP7_75t_R,1,32.9,45.2,75.1,0.0875,0.0551
40,HB3xp67_ASAP7_75t_R,2,62.9,86.3,144.5,0.1750,0.1102
10,HB2xp67_ASAP7_75t_R,1,25.1,34.8,56.0,0.0729,0.0485
20,HB2xp67_ASAP7_75t_R,1,25.1,34.8,56.0,0.0729,0.0485
30,HB2xp67_ASAP7_75t_R,2,45.7,63.3,102.8,0.1458,0.0969
40,HB2xp67_ASAP7_75t_R,2,45.7,63.3,102.8,0.1458,0.0969
10,HB4xp67_ASAP7_75t_L,1,34.4,44.8,71.8,0.1021,0.0668
20,HB4xp67_ASAP7_75t_L,1,34.4,44.8,71.8,0.1021,0.0668
30,HB4xp67_ASAP7_75t_L,1,34.4,44.8,71.8,0.1021,0.0668
40,HB4xp67_ASAP7_75t_L,2,67.8,87.9,141.1,0.2041,0.1336
10,HB3xp67_ASAP7_75t_L,1,27.4,36.1,56.8,0.0875,0.0586
20,HB3xp67_ASAP7_75t_L,1,27.4,36.1,56.8,0.0875,0.0586
30,HB3xp67_ASAP7_75t_L,2,52.3,68.5,108.0,0.1750,0.1172
40,HB3xp67_ASAP7_75t_L,2,52.3,68.5,108.0,0.1750,0.1172
10,HB1xp67_ASAP7_75t_R,1,17.5,24.6,38.3,0.0583,0.0410
20,HB1xp67_ASAP7_75t_R,2,29.6,41.5,64.6,0.1166,0.0820
30,HB1xp67_ASAP7_75t_R,3,41.6,58.2,90.7,0.1750,0.1229
40,HB1xp67_ASAP7_75t_R,3,41.6,58.2,90.7,0.1750,0.1229
10,HB4xp67_ASAP7_75t_SL,1,30.5,38.3,58.4,0.1021,0.0823
20,HB4xp67_ASAP7_75t_SL,1,30.5,38.3,58.4,0.1021,0.0823
30,HB4xp67_ASAP7_75t_SL,1,30.5,38.3,58.4,0.1021,0.0823
40,HB4xp67_ASAP7_75t_SL,2,60.4,75.2,114.5,0.2041,0.1645
10,HB2xp67_ASAP7_75t_L,1,21.0,27.8,43.0,0.0729,0.0507
20,HB2xp67_ASAP7_75t_L,1,21.0,27.8,43.0,0.0729,0.0507
30,HB2xp67_ASAP7_75t_L,2,38.1,50.4,77.8,0.1458,0.1014
40,HB2xp67_ASAP7_75t_L,3,55.2,72.8,112.5,0.2187,0.1521
10,HB3xp67_ASAP7_75t_SL,1,24.3,30.7,46.5,0.0875,0.0705
20,HB3xp67_ASAP7_75t_SL,1,24.3,30.7,46.5,0.0875,0.0705
30,HB3xp67_ASAP7_75t_SL,2,46.5,58.3,87.9,0.1750,0.1411
40,HB3xp67_ASAP7_75t_SL,2,46.5,58.3,87.9,0.1750,0.1411
10,HB2xp67_ASAP7_75t_SL,1,18.3,23.4,35.0,0.0729,0.0605
20,HB2xp67_ASAP7_75t_SL,2,33.6,42.7,63.4,0.1458,0.1209
30,HB2xp67_ASAP7_75t_SL,2,33.6,42.7,63.4,0.1458,0.1209
40,HB2xp67_ASAP7_75t_SL,3,48.9,61.8,91.5,0.2187,0.1814
10,HB1xp67_ASAP7_75t_L,1,14.3,19.4,29.3,0.0583,0.0435
20,HB1xp67_ASAP7_75t_L,2,24.4,32.9,49.2,0.1166,0.0869
30,HB1xp67_ASAP7_75t_L,3,34.5,46.2,68.8,0.1750,0.1304
40,HB1xp67_ASAP7_75t_L,4,44.5,59.6,88.4,0.2333,0.1739
10,INVxp33_ASAP7_75t_R pair,1,21.0,29.7,45.2,0.0875,0.0306
20,INVxp33_ASAP7_75t_R pair,1,21.0,29.7,45.2,0.0875,0.0306
30,INVxp33_ASAP7_75t_R pair,2,34.6,48.8,74.5,0.1750,0.0611
40,INVxp33_ASAP7_75t_R pair,3,48.0,67.7,103.3,0.2624,0.0917
10,BUFx2_ASAP7_75t_R,1,15.6,21.7,34.1,0.0729,0.0848
20,BUFx2_ASAP7_75t_R,2,27.2,37.5,59.0,0.1458,0.1695
30,BUFx2_ASAP7_75t_R,3,38.7,53.3,83.8,0.2187,0.2543
40,BUFx2_ASAP7_75t_R,4,50.2,69.0,108.6,0.2916,0.3390
10,HB1xp67_ASAP7_75t_SL,1,12.3,16.0,23.8,0.0583,0.0541
20,HB1xp67_ASAP7_75t_SL,2,21.3,27.6,40.1,0.1166,0.1082
30,HB1xp67_ASAP7_75t_SL,3,30.2,38.9,56.1,0.1750,0.1623
40,HB1xp67_ASAP7_75t_SL,5,47.9,61.6,88.1,0.2916,0.2705
10,INVxp33_ASAP7_75t_L pair,1,17.3,23.7,35.1,0.0875,0.0329
20,INVxp33_ASAP7_75t_L pair,2,28.5,39.0,57.2,0.1750,0.0659
30,INVxp33_ASAP7_75t_L pair,3,39.7,54.2,79.1,0.2624,0.0988
40,INVxp33_ASAP7_75t_L pair,4,50.9,69.5,101.0,0.3499,0.1318
10,BUFx4_ASAP7_75t_R,1,20.1,27.3,43.1,0.1021,0.1387
20,BUFx4_ASAP7_75t_R,1,20.1,27.3,43.1,0.1021,0.1387
30,BUFx4_ASAP7_75t_R,2,36.3,49.2,78.1,0.2041,0.2773
40,BUFx4_ASAP7_75t_R,3,52.6,70.9,113.0,0.3062,0.4160
10,BUFx2_ASAP7_75t_L,1,12.8,17.2,26.2,0.0729,0.0934
20,BUFx2_ASAP7_75t_L,2,22.6,30.0,45.1,0.1458,0.1868
30,BUFx2_ASAP7_75t_L,3,32.4,42.6,63.8,0.2187,0.2803
40,BUFx2_ASAP7_75t_L,4,42.1,55.3,82.4,0.2916,0.3737
10,INVxp67_ASAP7_75t_R pair,1,15.3,21.8,33.8,0.0875,0.0478
20,INVxp67_ASAP7_75t_R pair,2,26.2,37.0,56.7,0.1750,0.0955
30,INVxp67_ASAP7_75t_R pair,3,37.0,52.1,79.2,0.2624,0.1433
40,INVxp67_ASAP7_75t_R pair,4,47.8,67.1,101.7,0.3499,0.1910
10,INVxp33_ASAP7_75t_SL pair,1,15.0,19.7,28.7,0.0875,0.0417
20,INVxp33_ASAP7_75t_SL pair,2,24.8,32.7,46.8,0.1750,0.0835
30,INVxp33_ASAP7_75t_SL pair,3,34.6,45.6,64.7,0.2624,0.1252
40,INVxp33_ASAP7_75t_SL pair,4,44.4,58.5,82.6,0.3499,0.1669
10,BUFx3_ASAP7_75t_R,1,14.6,20.2,31.8,0.0875,0.1192
20,BUFx3_ASAP7_75t_R,2,25.4,34.9,54.8,0.1750,0.2383
30,BUFx3_ASAP7_75t_R,3,36.1,49.5,77.6,0.2624,0.3575
40,BUFx3_ASAP7_75t_R,4,46.8,64.0,100.4,0.3499,0.4766
10,BUFx4_ASAP7_75t_L,1,17.0,22.2,33.6,0.1021,0.1654
20,BUFx4_ASAP7_75t_L,2,31.1,40.1,60.1,0.2041,0.3308
30,BUFx4_ASAP7_75t_L,2,31.1,40.1,60.1,0.2041,0.3308
40,BUFx4_ASAP7_75t_L,3,45.1,57.9,86.6,0.3062,0.4962
10,INVx1_ASAP7_75t_R pair,1,13.5,19.4,30.4,0.0875,0.0657
20,INVx1_ASAP7_75t_R pair,2,23.8,33.7,51.9,0.1750,0.1315
30,INVx1_ASAP7_75t_R pair,3,33.9,47.6,72.7,0.2624,0.1972
40,INVx1_ASAP7_75t_R pair,4,43.9,61.6,93.6,0.3499,0.2629
10,BUFx2_ASAP7_75t_SL,1,11.1,14.3,21.3,0.0729,0.1273
20,BUFx2_ASAP7_75t_SL,2,20.0,25.4,37.1,0.1458,0.2546
30,BUFx2_ASAP7_75t_SL,4,37.7,47.2,67.8,0.2916,0.5093
40,BUFx2_ASAP7_75t_SL,5,46.5,58.1,83.2,0.3645,0.6366
10,BUFx4_ASAP7_75t_SL,1,15.4,19.3,28.0,0.1021,0.2535
20,BUFx4_ASAP7_75t_SL,2,28.7,35.2,50.5,0.2041,0.5070
30,BUFx4_ASAP7_75t_SL,3,41.8,51.0,72.6,0.3062,0.7605
40,BUFx4_ASAP7_75t_SL,3,41.8,51.0,72.6,0.3062,0.7605
10,INVxp67_ASAP7_75t_L pair,1,12.3,16.9,25.6,0.0875,0.0533
20,INVxp67_ASAP7_75t_L pair,2,21.4,29.1,43.0,0.1750,0.1067
30,INVxp67_ASAP7_75t_L pair,3,30.5,41.2,60.3,0.2624,0.1600
40,INVxp67_ASAP7_75t_L pair,5,48.7,65.3,94.8,0.4374,0.2667
10,BUFx3_ASAP7_75t_L,1,11.9,15.9,24.4,0.0875,0.1334
20,BUFx3_ASAP7_75t_L,2,21.1,27.8,42.0,0.1750,0.2668
30,BUFx3_ASAP7_75t_L,3,30.2,39.6,59.2,0.2624,0.4002
40,BUFx3_ASAP7_75t_L,5,48.5,63.0,93.6,0.4374,0.6670
10,INVx1_ASAP7_75t_L pair,1,10.8,14.9,22.6,0.0875,0.0744
20,INVx1_ASAP7_75t_L pair,3,28.0,37.6,55.4,0.2624,0.2233
30,INVx1_ASAP7_75t_L pair,4,36.5,48.8,71.5,0.3499,0.2977
40,INVx1_ASAP7_75t_L pair,5,45.1,60.0,87.6,0.4374,0.3721
10,BUFx4f_ASAP7_75t_R,1,14.3,19.9,31.4,0.1166,0.1588
20,BUFx4f_ASAP7_75t_R,2,25.3,34.9,54.7,0.2333,0.3176
30,BUFx4f_ASAP7_75t_R,3,36.2,49.8,77.8,0.3499,0.4764
40,BUFx4f_ASAP7_75t_R,4,47.1,64.6,100.9,0.4666,0.6351
10,INVxp67_ASAP7_75t_SL pair,1,10.6,14.0,20.7,0.0875,0.0721
20,INVxp67_ASAP7_75t_SL pair,3,26.6,34.5,49.3,0.2624,0.2164
30,INVxp67_ASAP7_75t_SL pair,4,34.6,44.7,63.5,0.3499,0.2886
40,INVxp67_ASAP7_75t_SL pair,5,42.6,55.0,77.7,0.4374,0.3607
10,BUFx3_ASAP7_75t_SL,1,10.4,13.3,19.9,0.0875,0.1863
20,BUFx3_ASAP7_75t_SL,3,27.2,33.9,48.8,0.2624,0.5588
30,BUFx3_ASAP7_75t_SL,4,35.5,44.1,63.1,0.3499,0.7450
40,BUFx3_ASAP7_75t_SL,5,43.8,54.3,77.4,0.4374,0.9313
10,INVx1_ASAP7_75t_SL pair,2,16.8,21.9,31.8,0.1750,0.2087
20,INVx1_ASAP7_75t_SL pair,3,24.4,31.5,45.2,0.2624,0.3130
30,INVx1_ASAP7_75t_SL pair,4,31.9,41.0,58.5,0.3499,0.4174
40,INVx1_ASAP7_75t_SL pair,6,47.0,60.2,85.0,0.5249,0.6261
10,BUFx4f_ASAP7_75t_L,1,11.7,15.6,24.0,0.1166,0.1760
20,BUFx4f_ASAP7_75t_L,2,21.1,27.8,41.8,0.2333,0.3520
30,BUFx4f_ASAP7_75t_L,3,30.4,39.7,59.3,0.3499,0.5281
40,BUFx4f_ASAP7_75t_L,5,48.9,63.6,94.2,0.5832,0.8801
10,BUFx4f_ASAP7_75t_SL,1,10.2,13.0,19.5,0.1166,0.2455
20,BUFx4f_ASAP7_75t_SL,3,27.2,33.8,48.8,0.3499,0.7365
30,BUFx4f_ASAP7_75t_SL,4,35.7,44.1,63.2,0.4666,0.9820
40,BUFx4f_ASAP7_75t_SL,5,44.2,54.3,77.6,0.5832,1.2275
