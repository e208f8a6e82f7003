# Banjul-ITIC scan shift mode

# Read clock
create_clock -name clk_rd -period 10000 [get_ports clk_rd]
set_clock_uncertainty -setup 30 [get_clocks clk_rd]
set_clock_uncertainty -hold 8 [get_clocks clk_rd]

# Fabric clock
create_clock -name clk_fab -period 10000 [get_ports HCLK]
set_clock_uncertainty -setup 100 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Shift: the scan enable is held high and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Scan test bypasses the reset synchronizers, so the reset ports act directly.
set_case_analysis 1 [get_ports test_mode]

# Drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Functional ports
# The tester holds the functional inputs still through shift, and the
# specification gives no budget for them in this mode.
set_case_analysis 0 [get_ports {smp_in_data[*] smp_in_valid smp_in_sync}]
# The tester holds the detector inputs still through shift.
set_case_analysis 0 [get_ports {err_in_data[*] err_in_valid dec_in_data[*] dec_in_valid}]
# The tester holds the AHB-Lite inputs still through shift.
set_case_analysis 0 [get_ports {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY}]
# The functional outputs toggle with shift data that nothing reads. Bound them
# to one shift period.
set_max_delay 10000 -ignore_clock_latency -to [get_ports {smp_out_data[*] smp_out_valid HRDATA[*] HREADYOUT HRESP}]
# Nothing captures the functional outputs in shift, so no hold check applies.
set_false_path -hold -to [get_ports {smp_out_data[*] smp_out_valid HRDATA[*] HREADYOUT HRESP}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set read_clock [at_mean_arrival clk_rd]
set fabric_clock [at_mean_arrival clk_fab]

# Scan ports from the tester, seven chains on the read clock and the last on
# the fabric clock
set read_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set read_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$read_clock -max 4000 $read_scan_in
set_input_delay {*}$read_clock -min 0 $read_scan_in
set_output_delay {*}$read_clock -max 4000 $read_scan_out
set_output_delay {*}$read_clock -min 0 $read_scan_out
set_input_delay {*}$fabric_clock -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[7]}]

# Resets
# Through the bypass, rst_rd_n drives every read-domain register and stays
# inactive through shift. Bound it to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_rd_n]
# The tester holds the reset still around the shift edges, so no hold check applies.
set_false_path -hold -from [get_ports rst_rd_n]
# Through the bypass, HRESETn drives every fabric register and stays inactive
# through shift. Bound it to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports HRESETn]
# The tester holds the reset still around the shift edges, so no hold check applies.
set_false_path -hold -from [get_ports HRESETn]

# Crossings
# No chain crosses between the domains, and the functional crossings carry no
# shift data. Bound them to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_rd] -to [get_clocks clk_fab]
# Both shift clocks come from the tester with no fixed phase, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_rd] -to [get_clocks clk_fab]
# No chain crosses between the domains. Bound the other direction alike.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_rd]
# Both shift clocks come from the tester with no fixed phase, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_rd]
