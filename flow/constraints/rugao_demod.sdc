# Rugao-DEMOD constraints

# Pick the mode
# The flow sets no mode. It then gets the func clocks with scan_en left free, so that
# repair buffers the scan enable's load, every flop, and fixes hold on the shift paths, which
# sign-off times in both modes.
set demod_flow 0
if {[info exists ::SIGNOFF_MODE]} {
  set demod_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set demod_mode $::env(SIGNOFF_MODE)
} else {
  set demod_mode func
  set demod_flow 1
}
if {$demod_mode ni {func shift}} {
  error "rugao_demod.sdc: SIGNOFF_MODE is $demod_mode, expected func or shift"
}

# Find the output of a divider gate in u_clkrst
proc demod_gate_output {divider} {
  set gates {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[string match "*u_clkrst*${divider}*" [get_full_name $cell]]} {
      lappend gates $cell
    }
  }
  if {[llength $gates] != 1} {
    error "rugao_demod.sdc: [llength $gates] ICG cells match $divider under u_clkrst, expected one"
  }
  return [get_pins -of_objects [lindex $gates 0] -filter "direction == output"]
}

# Port groups
set reset_ports [get_ports {rst_core_n rst_half_n rst_qtr_n}]
set sample_inputs [get_ports {smp_tvalid smp_tuser smp_tdata[*]}]
set phase_outputs [get_ports {smp_phase llr_phase csr_phase mac_phase}]
set llr_outputs [get_ports {llr_tvalid llr_tlast llr_tuser llr_tdata[*]}]
set csr_inputs [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*]}]
set mac_inputs [get_ports {mac_abort_req}]
set mac_outputs [get_ports {mac_abort_ack mac_qual_valid mac_qual_aborted mac_qual_sum[*] mac_qual_tag[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$demod_mode eq "func"} {

  # Core clock
  create_clock -name clk_core -period 947 [get_ports clk_core]

  # The divided clocks are made by the two ICG cells in u_clkrst, which pass every second and every fourth
  # clk_core pulse. They are created on the gate outputs so that one tree, balanced from the root, serves all three.
  create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} [demod_gate_output half]
  # clk_qtr is the same gate structure as clk_half, enabled one cycle in four
  create_generated_clock -name clk_qtr -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} [demod_gate_output qtr]

  # Hold the clock mux on clk_core and the gates' test enables low, because functional mode never selects scan_clk
  set_case_analysis 0 [get_ports test_mode]
  # Hold every scan flop on its functional input, except in the flow (see above)
  if {!$demod_flow} {
    set_case_analysis 0 [get_ports scan_en]
  }

} else {

  # Scan clock
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]

  # Select scan_clk at the clock mux and open both divider gates, so that every flop shifts on scan_clk
  set_case_analysis 1 [get_ports test_mode]
  # Hold every scan flop on its scan input
  set_case_analysis 1 [get_ports scan_en]
}

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and regfile views exist at one typical corner only, so their delays carry 10% instead of 5%
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Drive and load every port
# A 10 fF load stands for about 50 um of wire and one buffer input in the neighbouring block.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

if {$demod_mode eq "func"} {

  # West samples
  set core_outside [at_mean_arrival clk_core]
  set_input_delay {*}$core_outside -max 380 $sample_inputs
  set_input_delay {*}$core_outside -min 0 $sample_inputs

  # Phase strobes
  set_output_delay {*}$core_outside -max 380 $phase_outputs
  set_output_delay {*}$core_outside -min 0 $phase_outputs

  # East LLRs
  set half_outside [at_mean_arrival clk_half]
  set_output_delay {*}$half_outside -max 950 $llr_outputs
  set_output_delay {*}$half_outside -min 0 $llr_outputs

  # North registers
  set_input_delay {*}$half_outside -max 1040 $csr_inputs
  set_input_delay {*}$half_outside -min 0 $csr_inputs
  set_output_delay {*}$half_outside -max 1040 $csr_outputs
  set_output_delay {*}$half_outside -min 0 $csr_outputs

  # North MAC port
  set qtr_outside [at_mean_arrival clk_qtr]
  set_input_delay {*}$qtr_outside -max 1700 $mac_inputs
  set_input_delay {*}$qtr_outside -min 0 $mac_inputs
  set_output_delay {*}$qtr_outside -max 1700 $mac_outputs
  set_output_delay {*}$qtr_outside -min 0 $mac_outputs

  # Scan ports, idle in this mode
  # scan_in still reaches the scan input of each chain's first flop and scan_out follows each chain's last
  # flop, so both get half a core period outside the block rather than being left untimed.
  set_input_delay {*}$core_outside -max 470 $scan_inputs
  set_input_delay {*}$core_outside -min 0 $scan_inputs
  # In the flow scan_en gets no outside delay. It changes only between shift and capture,
  # when scan_clk runs at 10 ns, so a full core period is left for its buffer tree.
  if {$demod_flow} {
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  }
  set_output_delay {*}$core_outside -max 470 $scan_outputs
  set_output_delay {*}$core_outside -min 0 $scan_outputs

} else {

  # Scan ports
  # The tester drives and strobes every port at 40% of the scan period.
  set scan_outside [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_outside -max 4000 $scan_inputs
  set_input_delay {*}$scan_outside -min 0 $scan_inputs
  set_output_delay {*}$scan_outside -max 4000 $scan_outputs
  set_output_delay {*}$scan_outside -min 0 $scan_outputs

  # Functional ports, shifted through like the scan ports
  set functional_inputs [concat $sample_inputs $csr_inputs $mac_inputs]
  set functional_outputs [concat $phase_outputs $llr_outputs $csr_outputs $mac_outputs]
  set_input_delay {*}$scan_outside -max 4000 $functional_inputs
  set_input_delay {*}$scan_outside -min 0 $functional_inputs
  set_output_delay {*}$scan_outside -max 4000 $functional_outputs
  set_output_delay {*}$scan_outside -min 0 $functional_outputs
}

# Resets
# The reset pins are asynchronous and each goes straight to the first stage of its synchronizer in u_clkrst.
# Bound that wire to one core period, which keeps the synchronizers next to the south pins, and drop the hold
# check that no outside clock can give.
set_max_delay 947 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
