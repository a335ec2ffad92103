# Survivors of sign-off's mutant draw that the bench patch answers with a better test: a patch of rtl/
# and the bench run that must fail with it (make LEVEL=lr eco-mutants).
# survivor 29 of the derivative's draw: a NACK with nothing left is not counted as dropped while
# ack-table entry 195 holds records (renack_full_window)
tests/cases/mutants/ack_left_entry_195.patch +test=window +seed=9
