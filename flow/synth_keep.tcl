# Synthesis hook: map inferred arrays to flops

# Map every inferred array right after elaboration
# memory_share and opt_mem_widen would otherwise pack neighbouring words of
# the FFT delay lines into wider words, and memory_dff would pull registers
# into the arrays' read ports, which leaves netlist registers that no RTL
# register pairs with in the sign-off comparison. Mapped here, as the
# comparison reads the RTL, each word bit stays one flop under its RTL name.
memory_collect
memory_map
