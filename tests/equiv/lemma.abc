read_aiger lemma.aig
fold
pdr
