# Registers keep their RTL names
# The sign-off's RTL comparison pairs registers by name and sends every register that it cannot pair into a
# search by random simulation, which runs one short proof after another. Inside a whole sign-off run each of
# those proofs waits for a free core, and about seventeen of them took the check past its time limit.

# Register arrays mapped word by word
# Yosys takes a register array that is shifted in a loop (the estimator's accumulator rings, the weight queue)
# as a memory, and synth's memory_share and opt_mem_widen then join its words into one wide word named after
# word 0. Mapping the arrays here, before synth runs, keeps one register per word under its RTL name.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean

# Registers kept as written
# Without this, opt_merge joins equal registers of parallel lanes, and opt_dff and opt_clean drop registers
# whose next state is constant or whose output is never read, so their RTL names vanish. Keeping them costs
# about 160 flip-flops and 80 um2.
yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffe} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce} \
  {t:$aldff} {t:$dffsr}
