# Survivors of sign-off's mutant draw that the bench patch answers with a better test: a patch of rtl/
# and the bench run that must fail with it, at the level's bench period (make eco-mutants).
# survivor 2 of the grades' draw as sign-off makes it, in slot 202 only: the pair at slots 201 and 202
# leaves slot 202 in use (store_free_count 1, after the odd alignment)
tests/cases/mutants/slot_alloc_pair_free_202.patch +test=store +seed=9
# the same change in every slot
tests/cases/mutants/slot_alloc_pair_free.patch +test=store +seed=9
