# Functional mode constraints

# core clock
create_clock -name core_clk -period 8.4688 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ADC clock
create_clock -name adc_clk -period 16.9377 [get_ports adc_clk]
set_clock_uncertainty -setup 0.5081 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# ring clock
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# divided output clock
# Created on the buffer after the divide-by-8 register, because a generated clock on the register's own
# output stops the tree builder.
set out_div_pin [get_pins -of_objects [get_cells *u_out_div_buffer*] -filter "direction == output"]
create_generated_clock -name out_div_clk -source [get_ports core_clk] -divide_by 8 $out_div_pin
set_clock_uncertainty -setup 2.0325 [get_clocks out_div_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_div_clk]

# forwarded output clock
# The board times out_data and the flags against this copy of the divided clock at its pad.
create_generated_clock -name out_clk -source $out_div_pin -master_clock out_div_clk -divide_by 1 \
    [get_ports out_clk]
set_clock_uncertainty -setup 2.0325 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# test controls
# Hold test_mode low so the clock muxes select the pad clocks and the synchronizers stay in.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so the flops capture functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] board.sdc]

# ADC bus, pin timing at the west pads
set adc_inputs [get_ports {adc_a[*] adc_b[*]}]
set_input_delay -clock adc_clk -min 2.0 $adc_inputs
set_input_delay -clock adc_clk -max 11.0 $adc_inputs

# output port against the forwarded clock
# The registers launch on the edge at which the board captures the previous nibble, so setup has one
# period and hold is met by clock-to-output.
set out_period [expr {8 * 8.4688}]
set out_outputs [get_ports {out_data[*] out_valid out_sof out_lock}]
set_output_delay -clock out_clk -min 0.0 $out_outputs
set_output_delay -clock out_clk -max [expr {0.45 * $out_period}] $out_outputs

# register ring
set ring_period 100.0
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_cs ring_di}]
set_input_delay -clock ring_clk -max [expr {0.40 * $ring_period}] [get_ports {ring_cs ring_di}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_do ring_irq}]
set_output_delay -clock ring_clk -max [expr {0.40 * $ring_period}] [get_ports {ring_do ring_irq}]

# asynchronous reset
# rst_n asserts asynchronously through the synchronizers' clears and is released by each domain's
# synchronizer. The pad is held low for at least 400 ns, so a bound of 20 ns gives the reset tree room.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# the reset pad has no clock, so it has no hold check
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# The three input clocks are asynchronous. Each crossing goes through a Gray-coded FIFO pointer, a
# handshake, a synchronizer or a static setting, so it keeps a bound and has no hold check.

# ADC samples and FIFO write pointers into the core
# A write pointer moves at most once in nine ADC cycles, so one core period keeps its Gray code safe.
set_max_delay 8.4688 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
# hold is not defined between asynchronous clocks
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]

# FIFO read pointers, resets and static front-end settings into the ADC domain
# A read pointer moves at most once a sample (18 core cycles), and the settings cross the die from the
# east column, so the bound is one ADC period.
set_max_delay 16.9377 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
# hold is not defined between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# ring requests into the core
# Frames come through a handshake with synchronized request and acknowledge, bounded to one core period.
set_max_delay 8.4688 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# hold is not defined between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# read data, status and interrupts into the ring domain
# Read data is held until the acknowledge, and status bits pass synchronizers; one core period bounds them.
set_max_delay 8.4688 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# hold is not defined between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# scan hop from the ring registers to the output registers
# Only the scan chains link these two trees, through a lockup latch, and scan_en holds them idle here;
# the hop keeps the bound of the other crossings.
set_max_delay 8.4688 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks out_div_clk]
# hold is not defined between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks out_div_clk]
