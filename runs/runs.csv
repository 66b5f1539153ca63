run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth-ways7,38811d0,synthesis,0,0,,,,17268,46911,trial at 7 ways; slack by synthesis estimate; area with macros
synth-ways8,38811d0,synthesis,2,0,,,,18837,48211,default 8 ways; slack by synthesis estimate (ideal clocks unbuffered -203); area with macros
synth-ways9,38811d0,synthesis,2,0,,,,20450,49857,trial at 9 ways; slack by synthesis estimate; area with macros
