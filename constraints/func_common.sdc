# Banjul-ITIC functional mode, common to every grade

# Read clock, at the period that the grade's file sets
create_clock -name clk_rd -period $read_period [get_ports clk_rd]
set_clock_uncertainty -setup 30 [get_clocks clk_rd]
set_clock_uncertainty -hold 8 [get_clocks clk_rd]

# Fabric clock
create_clock -name clk_fab -period 4000 [get_ports HCLK]
set_clock_uncertainty -setup 100 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Scan shift is off, so the clock gates' test enables stay low.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# Drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set read_clock [at_mean_arrival clk_rd]
set fabric_clock [at_mean_arrival clk_fab]

# Samples from the equalizer
set samples_in [get_ports {smp_in_data[*] smp_in_valid smp_in_sync}]
set_input_delay {*}$read_clock -max 400 $samples_in
set_input_delay {*}$read_clock -min 0 $samples_in

# Canceled samples to the detector
set samples_out [get_ports {smp_out_data[*] smp_out_valid}]
set_output_delay {*}$read_clock -max 400 $samples_out
set_output_delay {*}$read_clock -min 0 $samples_out

# Errors and decisions from the detector
set detector_in [get_ports {err_in_data[*] err_in_valid dec_in_data[*] dec_in_valid}]
set_input_delay {*}$read_clock -max 500 $detector_in
set_input_delay {*}$read_clock -min 0 $detector_in

# AHB-Lite slave
set ahb_in [get_ports {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY}]
set_input_delay {*}$fabric_clock -max 2000 $ahb_in
set_input_delay {*}$fabric_clock -min 0 $ahb_in
set ahb_out [get_ports {HRDATA[*] HREADYOUT HRESP}]
set_output_delay {*}$fabric_clock -max 2000 $ahb_out
set_output_delay {*}$fabric_clock -min 0 $ahb_out

# Scan ports, seven chains on the read clock and the last on the fabric clock
set read_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set read_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$read_clock -max 500 $read_scan_in
set_input_delay {*}$read_clock -min 0 $read_scan_in
set_output_delay {*}$read_clock -max 500 $read_scan_out
set_output_delay {*}$read_clock -min 0 $read_scan_out
set_input_delay {*}$fabric_clock -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[7]}]

# Resets
# rst_rd_n is asynchronous, and with test_mode low it reaches only its reset
# synchronizer, which times the release. Bound the wire to one read-clock period.
set_max_delay $read_period -ignore_clock_latency -from [get_ports rst_rd_n] -to [get_cells u_rst_rd.stage*]
# Removal is made safe by the synchronizer, so no hold check applies.
set_false_path -hold -from [get_ports rst_rd_n]
# HRESETn asserts asynchronously to HCLK, and with test_mode low it reaches its
# reset synchronizer and HREADYOUT alone, so it takes a bound instead of an AHB
# delay. The bound stays at release 1.0's 1,000 ps, since this path lies in
# the fabric domain and does not follow the read clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports HRESETn] -to [get_cells u_rst_fab.stage*]
# Removal is made safe by the synchronizer, so no hold check applies.
set_false_path -hold -from [get_ports HRESETn]
# HRESETn also forces HREADYOUT high while it is low, so that the bus is free
# at once. Bound that path to one HCLK period, the output budget included.
set_max_delay 4000 -ignore_clock_latency -from [get_ports HRESETn] -to [get_ports HREADYOUT]

# Crossings
# Read to fabric: synchronizers, toggle handshakes and the snapshot bank, which
# the fabric loads only after a synchronized acknowledge. Bound the skew between
# bits to one read-clock period.
set_max_delay $read_period -ignore_clock_latency -from [get_clocks clk_rd] -to [get_clocks clk_fab]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_rd] -to [get_clocks clk_fab]
# Fabric to read: RUN and the snapshot request through synchronizers, and
# configuration that stands still while the read domain copies it. Bound the
# skew between bits to one read-clock period.
set_max_delay $read_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_rd]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_rd]
