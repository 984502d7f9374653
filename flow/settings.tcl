# Rugao-DEMOD flow settings

# Threads
# make passes NUM_CORES, so every stage of one run uses the same count.
set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# Floorplan
# Utilization counts cells after scan replacement and macros, over the core.
set core_utilization 0.54
# Core height over width: a 2:1 outline with the long side west to east.
set core_aspect 0.5
# Die edge to core: room for the M4 and M5 pins to reach the first rows.
set core_margin 2.16
# Core dimensions are rounded up to this step, which is four rows and 40 sites.
set core_step_y 1.08
set core_step_x 2.16

# Macros
# The plan's floorplan table is drawn on a 210 um wide core; x positions scale
# with the real core width, macro sizes and channels do not.
set plan_width 210.0
# Pin-edge channel between facing macros, room for about five hold buffers an input.
set macro_channel 10.0
# Rows are cut this far around each macro, so no cell abuts a macro edge.
set macro_halo_x 1.08
set macro_halo_y 0.54
# One row per macro: name, master, instance path pattern, plan x of the west
# edge, core edge (north or south) and orientation. The pins of every macro
# are on the west edge of its LEF, so R0 faces the pins west and MY east.
# Macros of one master under one path are taken in name order.
set macro_plan {
  {fft_stage1  fakeregfile_128x64 u_fft/*     20  north MY}
  {fft_stage2  fakeregfile_64x64  u_fft/*     45  north R0}
  {bank0_lower fakeram7_256x32    u_symbuf/*  78  north MY}
  {bank0_upper fakeram7_256x32    u_symbuf/*  +   north R0}
  {bank1_lower fakeram7_256x32    u_symbuf/*  78  south MY}
  {bank1_upper fakeram7_256x32    u_symbuf/*  +   south R0}
  {chan_store  fakeram_256x128    u_eq/*      140 south R0}
  {llr_west    fakeregfile_64x64  u_llrbuf/*  175 north MY}
  {llr_east    fakeregfile_64x64  u_llrbuf/*  +   north R0}
}
# A plan x of + puts the macro one channel east of the previous row, pin edges facing.

# Taps
# The kit allows 30 um from a cell to a tap; taps every 25 um keep every cell within 12.5 um.
set tap_distance 25

# Pins
# Side, layer and plan x range (um of the 210 um core) of each interface.
set pin_plan {
  {west  M4 {}      {smp_*}}
  {east  M4 {}      {llr_*}}
  {north M5 {110 170} {csr_* mac_*}}
  {south M5 {112 120} {clk_core scan_clk rst_core_n rst_half_n rst_qtr_n test_mode scan_en}}
  {south M5 {100 132} {scan_in* scan_out*}}
}

# Power grid
# The rails follow the rows on M1 and M2. Vertical M5 and horizontal M6 straps
# carry the current to the M8 and M9 mesh, whose M9 straps are the supply pins.
# M6 and M8 both run west to east, so M7 straps under the M9 straps, at the
# same pitch, join them; they take about 10% of the M7 tracks. A 21.6 um mesh pitch left
# a 6% static drop at the SRAMs of a trial placement, and 10.8 um held it to 1.3%.
# At 138,000 cells, M5 and M6 straps every 5.4 um still dropped 5.5% (VDD), so
# both now run every 2.7 um, which shortens the rails between straps by half.
set rail_width 0.018
set strap_m5 {width 0.12  spacing 0.072 pitch 2.7  offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 2.7  offset 0.513}
set strap_m7 {width 0.544 spacing 1.6   pitch 10.8 offset 2.7}
set mesh_m8  {width 1.6   spacing 1.6   pitch 10.8 offset 2.7}
set mesh_m9  {width 1.6   spacing 1.6   pitch 10.8 offset 2.7}
# Via cut pitches that the ASAP7 deck needs on V6 (M6 to M7) and V8 (M8 to M9)
set cut_pitch_v6 0.078
set cut_pitch_v8 0.114
# Every SRAM adds 3 mW to its Liberty power for the drop budget, the channel store 5 mW.
set sram_power_mw {fakeregfile_128x64 3.0 fakeregfile_64x64 3.0 fakeram7_256x32 3.0 fakeram_256x128 5.0}

# Scan
set scan_chains 16

# Placement
# Target density of global placement, a little above the 54% start to leave
# the channels some room.
set place_density 0.62
# Cells kept out of repair: the multi-finger and half-drive cells the
# platform bars, scan and clock-gate cells, and DFFHQx4, which has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# Setup margin of placement-level repair, in ps; the tree and routing take the rest.
set place_setup_margin 0
# Image of the placed design, pixels across.
set image_width 1200
