group,name,count,area_um2,power_mw
class,SI,840,61.236,0.0567
class,functional,2431,177.220,0.4296
class,port,1577,114.963,0.4499
class,crossing,404,29.452,0.0010
master,BUFx2_ASAP7_75t_R,5252,382.871,0.9372
SI,BUFx2_ASAP7_75t_R,840,61.236,0.0567
functional,BUFx2_ASAP7_75t_R,2431,177.220,0.4296
port,BUFx2_ASAP7_75t_R,1577,114.963,0.4499
crossing,BUFx2_ASAP7_75t_R,404,29.452,0.0010
total,all,5252,382.871,0.9372
