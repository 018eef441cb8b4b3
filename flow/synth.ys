# Synthesis of bergamot_top for the LFE5U-85F
read_slang --unroll-limit=200000 -f flow/primitives.f -f flow/rtl.f --top bergamot_top
synth_ecp5 -nowidelut -top bergamot_top -json build/flow/bergamot.json
tee -o build/flow/stat.txt stat
