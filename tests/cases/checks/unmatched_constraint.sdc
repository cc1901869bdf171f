# Tile constraints with one exception on a port that does not exist

source constraints/pdaf_tile.sdc

# Cut a port that the tile lacks, which the stage check must refuse
set_false_path -from [get_ports row_middle]
