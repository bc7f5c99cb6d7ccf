read_aiger lane.aig
fold
pdr
