# Rugao-DEMOD constraints added by the repair stages after the clock tree
#
# Read after flow/constraints/rugao_demod.sdc by the clock tree, hold and global
# route stages only; sign-off and the hand-off views never read it.
#
# The flow's own view leaves scan_en free with no outside delay, timed on the
# functional clocks. scan_en changes only between shift and capture, when
# scan_clk runs at 10 ns, and sign-off holds it at 0 in func mode. Its buffer
# tree to every flop needs more than one core period on global-route
# parasitics (-233.5 ps, R09), so these stages give it four periods of the
# capturing clock and move its hold check back to the launching edge. Both
# count periods of the capturing clock (-end): counted on clk_core, the hold
# check of a clk_qtr flop fell 12 ns after launch (-8,354.8 ps, R09).
set_multicycle_path 4 -setup -end -from [get_ports scan_en]
set_multicycle_path 3 -hold -end -from [get_ports scan_en]
