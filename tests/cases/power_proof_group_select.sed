# ======================================================================
# power_proof_group_select.sed
# Bad RTL: FIFO entry gates lose their group select
# ======================================================================

# The form of the surviving mutant 93 of release 1.5's sign-off, for every
# group: each entry gate opens on any write, so a write into one group also
# fills the entry of the same place in every other group. The testbench
# cannot see it, since the FIFO never holds four entries at its clock
# ratio. The enable proof must end in "not equivalent".
s/(write_enable && write_pointer\[4:2\] == 3'(group))/(write_enable)/
