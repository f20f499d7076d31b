# Cells added by repair join the supply nets by the grid's global rules.
global_connect
