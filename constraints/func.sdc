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

# Clock domain crossings
# Every crossing passes through a synchronizer, a Gray-coded pointer or a
# toggle handshake, so it has no hold check. Its bound is the shorter of the
# launch and capture periods. A Gray pointer or a toggle can move once every
# launch cycle, and the bits of one word must arrive within one such cycle of
# each other, so the gap FIFO read pointer on core_clk (u_gap_fifo.rd_gray)
# gets 8.695 ns into smp_clk, not the 25.0 ns sample period. A crossing from a
# slower clock is bounded by the capture period, so that the synchronizer's
# first stage sees each change within one of its own cycles.
set crossings {
  smp_clk  core_clk  8.695
  ref_clk  core_clk  8.695
  ring_clk core_clk  8.695
  core_clk smp_clk   8.695
  ref_clk  smp_clk  25.0
  core_clk ref_clk   8.695
  smp_clk  ref_clk  25.0
  ring_clk ref_clk  38.461
  core_clk ring_clk  8.695
  ref_clk  ring_clk 38.461
}
foreach {launch capture bound} $crossings {
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# The power-on reset is asynchronous and reaches every domain's reset
# synchronizers. It is given to the always-running ref_clk only so that every
# input has a clock, and the bound below replaces that budget on all its paths.
set_input_delay -clock ref_clk 0.0 [get_ports por_n]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports por_n]
set_false_path -hold -from [get_ports por_n]
