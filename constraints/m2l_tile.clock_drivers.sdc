# Tile clock drivers, sign-off modes

# The timing views are written without these lines, because a driver on the clock pins would
# add its delay to every arc of the view. The top's own tree drives the pins.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
