# Synthesis of lfb_top for the LFE5U-85F
# flow.mk links build/flow/cells_bb.v to the installed ECP5 black boxes and copies the file list
# (flow/files.f unless FILELIST is given) to build/flow/files.f.
# The post-mortem RAM clears its 16,384 words in one loop, longer than read_slang's default unroll
# limit of 4,000.

read_slang --keep-hierarchy --empty-blackboxes --unroll-limit=20000 -v build/flow/cells_bb.v -v flow/cells_slice.v -f build/flow/files.f --top lfb_top
hierarchy -check -top lfb_top

synth_ecp5 -top lfb_top -nowidelut -json build/flow/lfb_top.json

tee -o build/flow/utilization.txt stat -top lfb_top
