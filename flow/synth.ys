# Synthesis of bergamot_top for the LFE5U-85F
read_slang --unroll-limit=200000 -f flow/primitives.f -f flow/rtl.f --top bergamot_top

hierarchy -top bergamot_top
proc

# Yosys 0.69 maps a compare with a constant left operand wrongly under
# -cmp2softlogic, and scripts/check_compares.py refuses any
select t:$lt t:$le t:$gt t:$ge
write_json -selected build/flow/compares.json
select -clear

# Copies of triplicated registers have the same inputs, and the flops behind
# a name ending in _copies are kept so that they are not merged into one
setattr -set keep 1 w:*_copies %ci1:+$dff,$adff,$aldff,$dffsr[Q] w:*_copies %d

# The names are kept as well, because the flops of an asynchronous reset are
# mapped to cells named after other nets, and the protection check
# (scripts/check_protection.py) finds the copies by name
setattr -set keep 1 w:*_copies

# The crossings of the configuration copies (gen_crossing in cdc_config) are
# alike too, and their ready and acknowledge flops would be shared by all
# three. Their unused response flops are left to be removed.
setattr -set keep 1 w:*gen_crossing*crossing.* w:*gen_crossing*crossing.response* w:*gen_crossing*crossing.done %u %d %ci1:+$dff,$adff,$aldff,$dffsr[Q] t:$dff t:$adff t:$aldff t:$dffsr %u %u %u %i
synth_ecp5 -nowidelut -cmp2softlogic -top bergamot_top -run :map_gates

# our carry chains in place of the default $alu mapping
techmap -map flow/carry_map.v
synth_ecp5 -nowidelut -cmp2softlogic -top bergamot_top -run map_gates: -json build/flow/synth.json
tee -o build/flow/stat.txt stat
