# net_top through the steps of flow/synth.ys, after read_slang
hierarchy -top net_top
proc
setattr -set keep 1 w:*_copies %ci1:+$dff,$adff,$aldff,$dffsr[Q] w:*_copies %d
setattr -set keep 1 w:*_copies
synth_ecp5 -nowidelut -cmp2softlogic -top net_top -run :map_gates
techmap -map ../../flow/carry_map.v
synth_ecp5 -nowidelut -cmp2softlogic -top net_top -run map_gates:
