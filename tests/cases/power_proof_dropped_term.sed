# ======================================================================
# power_proof_dropped_term.sed
# Bad RTL: FIFO entry gates lose write_enable
# ======================================================================

# Each pixel FIFO entry gate then opens whenever the write pointer points
# into its group of entries, also in cycles without a write, and the entry
# takes the input register. The enable proof must end in "not equivalent".
s/(write_enable && \(write_pointer\[4:2\] == \)/(\1/
