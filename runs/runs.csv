run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01_first_synthesis,61281c8,synthesis,,,,,,31359,142500,flat synthesis with -noabc; 20970 DFFHQN and 60 DFFASRHQN flops
02_first_placement run 1,61281c8,detailed placement,-839.9,-4173141.4,9.8,2.07% tiles (placer estimate),,34883,164542,func at SS on placement parasitics; ideal clocks; placed with temporary constraints
02_first_placement run 2,bf9d2b9,detailed placement,-364.9,-357608.6,9.8,1.89% tiles (placer estimate),,30936,126423,func at SS on placement parasitics; ideal clocks; placed with constraints/flow.sdc
03_look_register,4b39fee,global placement (stitch refused),,,,,,28022,108268,20873 flops; longest chain 652 of 640
