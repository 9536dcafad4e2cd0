group,name,count,area_um2,power_mw
class,SI,5624,573.956,0.2560
class,functional,1357,138.291,0.1962
class,port,822,83.835,0.1677
class,crossing,124,12.655,0.0001
master,BUFx2_ASAP7_75t_R,10,0.729,0.0062
master,BUFx4_ASAP7_75t_SL,23,2.347,0.0177
master,HB4xp67_ASAP7_75t_R,7894,805.662,0.5962
SI,BUFx2_ASAP7_75t_R,1,0.073,0.0000
SI,HB4xp67_ASAP7_75t_R,5623,573.883,0.2560
functional,BUFx2_ASAP7_75t_R,7,0.510,0.0050
functional,BUFx4_ASAP7_75t_SL,23,2.347,0.0177
functional,HB4xp67_ASAP7_75t_R,1327,135.434,0.1735
port,BUFx2_ASAP7_75t_R,2,0.146,0.0011
port,HB4xp67_ASAP7_75t_R,820,83.689,0.1666
crossing,HB4xp67_ASAP7_75t_R,124,12.655,0.0001
total,all,7927,808.738,0.6201
