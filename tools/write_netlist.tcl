# Netlist of a placed database

read_db $::env(DB_FILE)

# Leave out fill cells, which have no logic
write_verilog -remove_cells $::env(FILL_CELLS) $::env(NETLIST_FILE)
