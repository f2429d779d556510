# Synthesis hook before the checkpoint

# Map the unpacked arrays to flops before memory_share and opt_mem_widen regroup their words
memory_collect
memory_map

# Keep every state register in its RTL encoding
setattr -set fsm_encoding "\"none\"" w:*
