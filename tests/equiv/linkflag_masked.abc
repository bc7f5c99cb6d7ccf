read_aiger masked.aig
fold
pdr
