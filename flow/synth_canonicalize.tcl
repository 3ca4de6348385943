# Memories are mapped to flip-flops here, before synth can widen them (opt_mem_widen)
# and fold several words into one, so that every flop keeps its array name, word and
# bit for the equivalence checks. Synthesis takes about four times as long because
# the coarse passes then see the tracker's done vector bit by bit.
memory_collect
memory_map
