set_units -time ps -capacitance fF

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fe -period 10000 [get_ports clk_fe]
set_clock_uncertainty -setup 50 [get_clocks {clk_core clk_fe}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_fe}]

# scan_en is high in shift mode, so chain flops take their scan inputs and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in shift mode, so each reset port is sampled by its domain's first reset hold flop
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the SRAM has only a typical view, so its own delays carry 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# port delays count from the mean clock arrival at the block's registers
source /opt/signoff/sdc.tcl
set fe_outside [at_mean_arrival clk_fe]
set core_outside [at_mean_arrival clk_core]

# clk_fe ports, with scan chain 0
set fe_inputs [get_ports {in_valid in_data[*] in_last scan_in[0]}]
set fe_outputs [get_ports {in_ready scan_out[0]}]
set_input_delay {*}$fe_outside -max 5000 $fe_inputs
set_input_delay {*}$fe_outside -min 0 $fe_inputs
set_output_delay {*}$fe_outside -max 5000 $fe_outputs
set_output_delay {*}$fe_outside -min 0 $fe_outputs

# clk_core ports, with scan chains 1 to 7
set core_inputs [get_ports {out_ready scan_in[7:1]}]
set core_outputs [get_ports {out_valid out_data[*] out_last scan_out[7:1]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# test controls reach both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 5000 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_input_delay {*}$fe_outside -max 5000 -add_delay $test_inputs
set_input_delay {*}$fe_outside -min 0 -add_delay $test_inputs

# resets
# with test_mode high the reset ports are ordinary inputs of their own clock and keep the port budget.
# their assertion into the reset synchronizers is a recovery check within that budget
set_input_delay {*}$core_outside -max 5000 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$fe_outside -max 5000 [get_ports rst_fe_n]
set_input_delay {*}$fe_outside -min 0 [get_ports rst_fe_n]
# release at the reset synchronizers is resynchronized by the receiving domain, as in the functional
# mode, so removal is not timed there. every other path from a reset port keeps its hold check
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n}] -to [get_cells {*?sync_stage*}]

# clock domain crossings
set fe_synchronizers [get_cells {*u_read_pointer_sync?stage* *u_ack_sync?stage* *u_core_rst_sync?stage*}]
set core_synchronizers [get_cells {*u_write_pointer_sync?stage* *u_request_sync?stage*}]
set fifo_words [get_cells {*u_fifo?memory*}]

# read pointer (Gray), flush acknowledge and core reset level into clk_fe synchronizers. The synchronizer stages
# are on no chain and keep sampling during shift, and the two shift clocks are unrelated, so the bound stays
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_core] -to $fe_synchronizers
# clk_core and clk_fe are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk_core] -to $fe_synchronizers

# write pointer (Gray) and flush request into clk_core synchronizers, bounded as in functional mode
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk_fe] -to $core_synchronizers
# clk_fe and clk_core are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk_fe] -to $core_synchronizers

# FIFO words reach the loader's beat register through the read multiplexer, bounded as in functional mode
set_max_delay -ignore_clock_latency 1176 -from $fifo_words -to [get_clocks clk_core]
# the loader's beat register loads its scan input while scan_en is high, so the word carries nothing
# and hold is not timed
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]
