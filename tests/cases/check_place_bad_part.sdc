# Deliberately bad constraints for the placed-design check: a clock only,
# so every port is unconstrained, and one name that matches nothing
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports no_such_port]
