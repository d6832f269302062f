# Kutno-EDG scan shift, both clocks from the tester

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# Shift bypasses the reset synchronizers, so the reset ports reach every flop directly.
set_case_analysis 1 [get_ports test_mode]
# Shift holds every flop on its scan input, the clock gates open and the SRAMs disabled.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released while it shifts, so no path starts at them in this mode.
set_case_analysis 1 [get_ports {rst_n presetn}]

source constraints/kutno_edg.sdc
