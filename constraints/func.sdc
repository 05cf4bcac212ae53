# l2corr functional mode

# Core clock from the chip PLL
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Sample clock forwarded by the front end
create_clock -name smp_clk -period 25.0 [get_ports smp_clk]
set_clock_uncertainty -setup 0.75 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# TCXO time base
create_clock -name ref_clk -period 38.461 [get_ports ref_clk]
set_clock_uncertainty -setup 1.154 [get_clocks ref_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ref_clk]

# Register ring
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Hold the test controls at their functional value, so that the root gates
# follow their enables and each domain reset comes from its synchronizer.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Apply on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load the ports
set clock_ports [get_ports {core_clk smp_clk ref_clk ring_clk}]
set data_inputs [get_ports {smp_data[*] smp_valid ring_in_data[*] ring_in_frame pm_stop_req[*] pm_soft_rst[*] por_n test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [get_ports {ring_out_data[*] ring_out_frame pm_stop_ack[*] scan_out[*]}]
set_load 0.050 [get_ports irq]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Interrupt to the CPU
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 4.8 [get_ports irq]
set_output_delay {*}$core_outside -min 0.0 [get_ports irq]

# Samples, which count from the smp_clk pin because the front end forwards the clock with them
set sample_ports [get_ports {smp_data[*] smp_valid}]
set_input_delay -clock smp_clk -max 9.0 $sample_ports
set_input_delay -clock smp_clk -min 1.5 $sample_ports

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 18.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -max 18.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# Power-manager handshake
set ref_outside [at_mean_arrival ref_clk]
set pm_inputs [get_ports {pm_stop_req[*] pm_soft_rst[*]}]
set_input_delay {*}$ref_outside -max 19.0 $pm_inputs
set_input_delay {*}$ref_outside -min 0.0 $pm_inputs
set_output_delay {*}$ref_outside -max 19.0 [get_ports {pm_stop_ack[*]}]
set_output_delay {*}$ref_outside -min 0.0 [get_ports {pm_stop_ack[*]}]

# Scan ports, each timed against the clock of its chain (chains 0 to 20 on
# core_clk, then smp_clk, ring_clk and ref_clk)
proc chain_ports {name chains} {
  set ports {}
  foreach chain $chains {
    lappend ports {*}[get_ports "$name\[$chain\]"]
  }
  return $ports
}
foreach {clock chains} {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20} smp_clk 21 ring_clk 22 ref_clk 23} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside 0.0 [chain_ports scan_in $chains]
  set_output_delay {*}$outside 0.0 [chain_ports scan_out $chains]
}

# The tester drives scan_in and reads scan_out only in shift, so in this mode
# their paths are cut and their budgets are stated for shift alone.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Crossings into core_clk pass through synchronizers or Gray and toggle
# handshakes, so each is bounded by one core period and has no hold check.
foreach launch {smp_clk ref_clk ring_clk} {
  set_max_delay 8.695 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks core_clk]
}

# Crossings into smp_clk (gap FIFO read pointer, epoch toggle and stop request)
# are synchronized, so they are bounded by one sample period without hold.
foreach launch {core_clk ref_clk} {
  set_max_delay 25.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks smp_clk]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks smp_clk]
}

# Crossings into ref_clk (stopped flags and epoch period) are synchronized,
# so they are bounded by one TCXO period without hold.
foreach launch {core_clk smp_clk ring_clk} {
  set_max_delay 38.461 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks ref_clk]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks ref_clk]
}

# Crossings into ring_clk (served toggle, response data and stop request)
# are synchronized, so they are bounded by one ring period without hold.
foreach launch {core_clk ref_clk} {
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks ring_clk]
}

# The power-on reset is asynchronous and reaches every domain's reset
# synchronizers. It is given to the always-running ref_clk only so that every
# input has a clock, and the bound below replaces that budget on all its paths.
set_input_delay -clock ref_clk 0.0 [get_ports por_n]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports por_n]
set_false_path -hold -from [get_ports por_n]
