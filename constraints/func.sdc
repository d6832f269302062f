# Kutno-EDG functional mode

create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# Scan is off in operation: the reset synchronizers are in use and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Scan is off in operation: every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/kutno_edg.sdc
