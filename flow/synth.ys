# Synthesis of lfb_top for the LFE5U-85F
# flow.mk links build/flow/cells_bb.v to the installed ECP5 black boxes and copies the file list
# (flow/files.f unless FILELIST is given) to build/flow/files.f.

read_slang --keep-hierarchy --empty-blackboxes -v build/flow/cells_bb.v -v flow/cells_slice.v -f build/flow/files.f --top lfb_top
hierarchy -check -top lfb_top

synth_ecp5 -top lfb_top -nowidelut -json build/flow/lfb_top.json

tee -o build/flow/utilization.txt stat -top lfb_top
