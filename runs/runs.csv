run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances,notes
synth-1,5c92b20,synthesis,2,0,,,,25646.4,83353,NUM_GROUPS 48; 18654 flops; slack by the synthesis estimate; area includes 13438 um2 of memories; hold not timed
synth-1-g16,5c92b20,synthesis,1,0,,,,21011.0,48827,trial at NUM_GROUPS 16; 13214 flops
synth-1-g32,5c92b20,synthesis,4,0,,,,23316.2,66214,trial at NUM_GROUPS 32; 15934 flops
synth-1-g64,5c92b20,synthesis,1,0,,,,27963.4,100369,trial at NUM_GROUPS 64; 21374 flops
synth-2,88b3b02,synthesis,5,0,,,,25765.6,83467,NUM_GROUPS 48; 19067 flops; slack by the synthesis estimate; area includes 13438 um2 of memories; hold not timed
synth-2-g32,88b3b02,synthesis,0,0,,,,23399.9,66405,trial at NUM_GROUPS 32; 16203 flops
synth-2-g40,88b3b02,synthesis,2,0,,,,24583.4,75310,trial at NUM_GROUPS 40; 17635 flops
