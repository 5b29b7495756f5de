# Scan shift constraints

# tester clock
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# test mode
# Hold test_mode high so every register takes the core_clk pad and the synchronizers are bypassed.
# scan_en stays free, so capture paths between the former clock domains are timed for hold too.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] board.sdc]

# tester budgets on every port
set shift_period 50.0
set shift_inputs [all_inputs -no_clocks]
set_input_delay -clock core_clk -min 0.0 $shift_inputs
set_input_delay -clock core_clk -max [expr {0.40 * $shift_period}] $shift_inputs
set shift_outputs [get_ports {out_data[*] out_valid out_sof out_lock ring_do ring_irq}]
set_output_delay -clock core_clk -min 0.0 $shift_outputs
set_output_delay -clock core_clk -max [expr {0.40 * $shift_period}] $shift_outputs

# forwarded output clock
# In test mode the output clock's mux passes core_clk to the out_clk pad, so the pad carries a clock and
# has no data budget.
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup 12.0 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]
