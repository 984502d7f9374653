# Rugao-DEMOD back-end settings

# Clock tree
# The tree is estimated on M5, where it is routed, rather than the
# platform's 51 ohm/um average. Its buffers are SLVT: with LVT buffers the
# first tree on the full netlist (R07) reached 407.6 ps of clk_core
# insertion against 350. The root buffer is the largest of the kit.
set cts_buffer BUFx12f_ASAP7_75t_SL
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_wire_layer M5
# Sinks a leaf buffer drives, and the widest leaf cluster in um. Clusters
# 60 um wide left 18 clock pins of one leaf at 75 ps of slew at TT (R10),
# over the 60 ps limit; 40 um gave 40 ps at worst and less skew.
# Routed, leaves of 30 sinks over up to 33 um still read 68.9 ps at 29 pins
# at TT, 15 to 19 ps at the driver (R13): the leaf wire sets it, so the
# clusters are smaller and narrower.
set cts_cluster_size 24
set cts_cluster_diameter 25
# Insertion delay limits from the clk_core port and the skew limit, in ps
set cts_limits {clk_core 350 clk_half 420 clk_qtr 420}
set cts_skew_limit 80
# Hold margin of the repair after the tree at FF, in ps. It covers the change
# from placement to extracted parasitics, which R16 measured pin by pin: 1% of
# the scan inputs lost more than 4.3 ps and 9 of 16,373 more than 10 ps, 1% of
# the data inputs more than 7.0 ps. The ECO's FF rounds repair the rest on
# extracted parasitics. R16's second round at 20 ps added 11,585 buffers,
# 10,181 of them on scan inputs.
set cts_hold_margin 10
# Hold uncertainty at the macros' clock pins in the hold stage only, in ps:
# 25 ps over the SDC's 8, whose place it takes there. With 20 ps of margin
# the rate buffer's read enable met hold at exactly 20.0 ps in the hold
# stage, and missed it by 5.6 ps at FF once routed (R13): routing moved the
# macro clock pins' arrival by about 25 ps more than the data.
set macro_hold_uncertainty 33
set cts_setup_margin 0
# Band heights in um of the chains' second stitching after the tree: leaves
# are walked through bands about as tall as a leaf cluster, and each leaf's
# flops through bands of a few rows.
set scan_leaf_band 25
set scan_flop_band 2.16
# Hold buffers may add at most this share of the instances
set hold_max_buffer_percent 20

# Ports
# The hold stage puts this buffer between each port but the clocks and its
# flops or logic, unless the port already meets a single buffer.
set port_buffer BUFx4_ASAP7_75t_R
set clock_ports {clk_core scan_clk}

# Repair at global route, at SS
# Hold margin at SS, in ps: repaired only at FF after the tree, scan_in[9]
# missed hold at SS by 8.9 ps in shift mode at sign-off (R12).
set route_hold_margin 15
# Slew margin in percent and the largest fanout of a data net: the scan
# enable's nets of up to 123 pins, read below 320 ps on global route
# parasitics, reached 436 ps at SS once routed, from 92 ps at their driver
# (R12).
# At 20%, one scan-enable net of u_pilot and u_eq still read 336 ps at SS
# when routed (R13), so the margin is 35%.
set route_slew_margin 35
set route_max_fanout 32

# Routing
set route_signal_layers M2-M7
set route_clock_layers M4-M7
# Global route capacity left over on every routing layer, as the platform sets it
set route_layer_adjustment 0.25
# Fill after routing: filler cells only, because decap cells added after
# routing can break spacing to wires.
set fill_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Timing ECO on the routed database
# Hold margin of each corner's round, in ps. FF carries the thinnest hold
# paths, and a top's flat timing read hold 4 to 6 ps worse inside a block than
# the block alone, so FF keeps 10 ps. At SS and TT the margin covers the
# routed wires of the new cells only.
set eco_hold_margin {slow 5 typical 5 fast 10}
set eco_setup_margin 0
# Clock-pin slew at TT above which a leaf is split, in ps, under sign-off's 60
set eco_clock_slew 55.0
