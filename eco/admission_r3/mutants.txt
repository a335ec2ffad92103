# Survivors of sign-off's mutant draw that the bench patch answers with a better test: a patch of rtl/
# and the bench run that must fail with it, at the level's bench period (make eco-mutants).
# survivor 2 of the grades' draw: a freed pair leaves its second slot in use (store_free_count)
tests/cases/mutants/slot_alloc_pair_free.patch +test=store +seed=9
