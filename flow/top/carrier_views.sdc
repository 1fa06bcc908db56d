# Carrier timing views for the top: the clock alone, so that no driving cell, load or port budget
# of the partition's own constraints enters the arcs (ps)
create_clock -name core_clk -period 943.4 [get_ports core_clk]
