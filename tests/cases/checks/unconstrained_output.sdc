# Tile constraints with one output left without a delay

source constraints/pdaf_tile.sdc

# Drop the budget of est_valid, which the stage check must find untimed
unset_output_delay -clock clk_core [get_ports est_valid]
