# file rtl/timing/lfb_reference_switch.sv
# bunch domain held only from the switch to the LO itself
s/MUTE_SETTLE_CYCLES - QUIET_CYCLES - 1/MUTE_SETTLE_CYCLES - 1/
