# Synthesis of bergamot_top for the LFE5U-85F
read_slang --unroll-limit=200000 -f flow/primitives.f -f flow/rtl.f --top bergamot_top

# Copies of triplicated registers have the same inputs, and the flops behind
# a name ending in _copies are kept so that they are not merged into one
hierarchy -top bergamot_top
proc
setattr -set keep 1 w:*_copies %ci1:+$dff,$adff[Q] w:*_copies %d
synth_ecp5 -nowidelut -cmp2softlogic -top bergamot_top -run :map_gates

# our carry chains in place of the default $alu mapping
techmap -map flow/carry_map.v
synth_ecp5 -nowidelut -cmp2softlogic -top bergamot_top -run map_gates: -json build/flow/synth.json
tee -o build/flow/stat.txt stat
