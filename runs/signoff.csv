name,figure,value
sharpen,cell_area_um2,1.03215e+06
sharpen,core_area_um2,3.21125e+06
sharpen,die_area_um2,3.3856e+06
sharpen,excepted_endpoints,3162
sharpen,exceptions,12
sharpen,hold_slack_ns,0.053096
sharpen,max_delays_ns,38.333
sharpen,period_ns,8.333
sharpen,power_mw,114.508
sharpen,setup_slack_ns,-0.100439
sharpen,synth_cells,31929
sharpen,timed_endpoints,38150
sharpen,wire_length_um,2.7103e+06
