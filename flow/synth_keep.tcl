# Synthesis hook (SYNTH_CANONICALIZE_TCL): keep the RTL's registers
#
# Sourced by ORFS right after the design is read and elaborated, before
# any optimization. Two passes of the stock synthesis would otherwise
# leave registers without a partner of the same name in the RTL, which
# the sign-off comparison of the final netlist with the RTL then cannot
# pair:
# - memory_share and opt_mem_widen pack neighbouring words of the FFT
#   delay lines into wider words, and memory_dff pulls registers into
#   the arrays' read ports. Mapping every inferred array (delay lines,
#   shift registers, the ROMs) to flops and logic here, as the RTL is
#   read for the comparison, keeps one flop a word bit under its RTL name.
# - opt_merge merges registers with the same next state (csr_awready with
#   csr_wready, the equalizer's operand registers with its sample
#   registers). The keep attribute stops that, and also keeps registers
#   that nothing reads inside their own unit.

memory_collect
memory_map
setattr -set keep 1 {t:$*dff*}
