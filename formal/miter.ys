# Miter of the unchanged copy and the mutant
read_json gold.json
rename -top gold
design -stash gold
read_json mutant.json
rename -top mutant
design -stash mutant
design -copy-from gold -as gold gold
design -copy-from mutant -as mutant mutant

# Model the asynchronous clears on the step clock
async2sync

# Compare every output in every step
miter -equiv -flatten gold mutant miter
hierarchy -top miter
opt -fast

# Write the AIG, every register starting at 0
techmap
opt -fast
dffunmap
setundef -init -zero
aigmap
opt_clean
stat
write_aiger -zinit -map miter.aig.map miter.aig
