# ======================================================================
# power_proof_sent_block.sed
# Bad RTL: bit 1 of the sequencer's sent_block inverted
# ======================================================================

# Near the surviving mutant 95 of release 1.5's sign-off, which inverts the
# output of sent_block[1], a register behind the new sent gate: here the
# next state of that bit is inverted. The enable proof must end in "not
# equivalent".
s/^\( *\)sent_block  <= sent_block + 4'd1;/\1sent_block  <= (sent_block + 4'd1) ^ 4'b0010;/
