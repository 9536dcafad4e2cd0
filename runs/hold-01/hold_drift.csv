corner,from,to,class,endpoints,mean_ps,p1_ps,p5_ps,p95_ps,worst_ps
ss,cts,groute,judged,27705,4.9,-28.1,-7.6,23.7,-147.6
ss,cts,groute,si,12626,3.6,-5.2,-0.2,6.0,-44.3
ss,cts,groute,data,13889,4.7,-42.0,-14.2,29.6,-147.6
ss,cts,groute,port,1000,22.1,-25.0,-0.8,66.8,-34.9
ss,cts,groute,crossing,190,7.5,-20.5,-5.2,18.9,-28.9
ss,cts,groute,scan_enable,13788,212.8,88.0,102.5,319.3,-24.1
ss,groute,signoff,judged,27705,-3.2,-32.8,-17.9,8.1,-52.4
ss,groute,signoff,si,12626,-2.0,-9.4,-6.7,1.9,-35.4
ss,groute,signoff,data,13889,-3.3,-31.6,-18.5,10.4,-52.4
ss,groute,signoff,port,1000,-15.4,-37.6,-34.9,17.5,-50.1
ss,groute,signoff,crossing,190,-7.0,-22.1,-17.7,11.5,-25.8
ss,groute,signoff,scan_enable,13788,-43.9,-161.6,-132.6,3.0,-176.7
ss,cts,signoff,judged,27705,1.7,-37.3,-18.9,22.7,-159.8
ss,cts,signoff,si,12626,1.6,-8.8,-3.0,3.7,-48.5
ss,cts,signoff,data,13889,1.4,-51.1,-24.1,30.6,-159.8
ss,cts,signoff,port,1000,6.7,-43.9,-22.5,81.8,-57.8
ss,cts,signoff,crossing,190,0.5,-36.6,-13.0,16.7,-45.3
ss,cts,signoff,scan_enable,13788,168.9,84.2,102.1,239.2,-16.0
tt,cts,groute,judged,27705,2.8,-23.8,-8.5,17.8,-93.3
tt,cts,groute,si,12626,2.3,-4.8,-0.3,3.6,-37.1
tt,cts,groute,data,13882,2.5,-33.6,-13.7,21.3,-93.3
tt,cts,groute,port,998,13.0,-19.8,-1.0,48.1,-27.3
tt,cts,groute,crossing,199,5.4,-18.6,-6.3,16.8,-20.3
tt,cts,groute,scan_enable,13788,183.7,66.9,83.0,276.7,-13.8
tt,groute,signoff,judged,27705,-1.7,-18.6,-9.9,6.0,-51.4
tt,groute,signoff,si,12626,-1.2,-6.2,-3.8,1.4,-25.4
tt,groute,signoff,data,13882,-1.9,-21.3,-12.8,9.1,-41.3
tt,groute,signoff,port,998,-5.7,-16.6,-10.6,-0.8,-51.4
tt,groute,signoff,crossing,199,-4.4,-15.1,-13.4,10.4,-19.9
tt,groute,signoff,scan_enable,13788,-42.2,-136.5,-112.9,-7.4,-146.9
tt,cts,signoff,judged,27705,1.1,-29.7,-13.2,17.1,-102.8
tt,cts,signoff,si,12626,1.1,-7.4,-2.1,2.7,-38.8
tt,cts,signoff,data,13882,0.6,-37.7,-19.1,22.1,-102.8
tt,cts,signoff,port,998,7.3,-31.3,-6.4,45.0,-45.6
tt,cts,signoff,crossing,199,0.9,-27.2,-9.9,17.5,-38.3
tt,cts,signoff,scan_enable,13788,141.5,53.5,71.5,212.0,-21.5
ff,cts,groute,judged,27705,1.6,-20.5,-9.3,14.8,-63.8
ff,cts,groute,si,12626,1.4,-4.4,-0.6,2.3,-34.8
ff,cts,groute,data,13892,1.2,-25.4,-13.5,18.1,-63.8
ff,cts,groute,port,1003,9.3,-13.9,-1.8,34.0,-26.2
ff,cts,groute,crossing,184,2.6,-19.5,-8.4,13.3,-21.0
ff,cts,groute,scan_enable,13788,161.7,50.0,64.8,246.5,-10.0
ff,groute,signoff,judged,27705,-0.9,-14.4,-7.2,5.5,-39.1
ff,groute,signoff,si,12626,-0.7,-4.7,-2.5,1.1,-18.4
ff,groute,signoff,data,13892,-0.9,-16.9,-9.3,8.2,-33.3
ff,groute,signoff,port,1003,-3.6,-11.4,-7.5,0.4,-39.1
ff,groute,signoff,crossing,184,-1.5,-14.2,-11.4,11.3,-14.6
ff,groute,signoff,scan_enable,13788,-30.8,-112.3,-92.0,-2.1,-120.7
ff,cts,signoff,judged,27705,0.6,-25.3,-11.3,14.7,-71.3
ff,cts,signoff,si,12626,0.7,-6.3,-1.5,2.0,-36.4
ff,cts,signoff,data,13892,0.2,-31.3,-17.1,17.8,-71.3
ff,cts,signoff,port,1003,5.8,-24.4,-4.4,31.2,-37.6
ff,cts,signoff,crossing,184,1.1,-24.6,-9.8,16.6,-34.0
ff,cts,signoff,scan_enable,13788,130.9,40.1,60.3,202.1,-15.2
