# Capacitance fitted by scripts/rc_fit.py refit in run rcfit-02 to the global-route estimate of 7590 signal nets over 20 um, against the signoff-02 SS SPEF
# R stays at the kit's value. R in kohm/um, C in fF/um, as set_layer_rc takes them

set_layer_rc -layer M2 -resistance 4.62311e-02 -capacitance 1.5948e-01
set_layer_rc -layer M3 -resistance 3.63251e-02 -capacitance 1.7833e-01
set_layer_rc -layer M4 -resistance 2.03083e-02 -capacitance 1.7578e-01
set_layer_rc -layer M5 -resistance 1.93005e-02 -capacitance 2.0930e-01  ;# 75th percentile of 1628 nets mostly on M5
set_layer_rc -layer M6 -resistance 1.18619e-02 -capacitance 1.3446e-01  ;# 75th percentile of 215 nets mostly on M6
set_layer_rc -layer M7 -resistance 1.25311e-02 -capacitance 2.1610e-01  ;# 75th percentile of 273 nets mostly on M7
