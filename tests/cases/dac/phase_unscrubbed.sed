# file rtl/dac/lfb_dac.sv
# each copy toggles its own release phase and never takes the vote
/phase_state <= ~((phase_copies\[0\]/{
N
s/phase_state <= ~((phase_copies.*;/phase_state <= ~phase_state;/
}
