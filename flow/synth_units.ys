# Per-unit resource split: the same synthesis with the hierarchy kept
read_slang --keep-hierarchy --unroll-limit=200000 -f flow/primitives.f -f flow/rtl.f --top bergamot_top
synth_ecp5 -nowidelut -noflatten -top bergamot_top
tee -o build/flow/units/stat.txt stat
