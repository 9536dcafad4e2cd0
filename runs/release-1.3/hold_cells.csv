group,name,count,area_um2,power_mw
class,SI,936,95.528,0.0326
class,functional,1362,138.656,0.1617
class,port,587,59.909,0.1067
class,crossing,207,21.126,0.0002
master,BUFx2_ASAP7_75t_R,12,0.875,0.0102
master,BUFx4_ASAP7_75t_SL,11,1.123,0.0105
master,HB4xp67_ASAP7_75t_R,3069,313.222,0.2805
SI,HB4xp67_ASAP7_75t_R,936,95.528,0.0326
functional,BUFx2_ASAP7_75t_R,12,0.875,0.0102
functional,BUFx4_ASAP7_75t_SL,11,1.123,0.0105
functional,HB4xp67_ASAP7_75t_R,1339,136.658,0.1410
port,HB4xp67_ASAP7_75t_R,587,59.909,0.1067
crossing,HB4xp67_ASAP7_75t_R,207,21.126,0.0002
total,all,3092,315.220,0.3012
