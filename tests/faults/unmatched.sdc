# Deliberate test fault: a constraint on a port that does not exist
set_input_delay 100 -clock clk [get_ports no_such_port]
