`verilator_config

// The tile is verilated once as a block of its own, shared by every instance
// of the top. Flat, the top needed about 8 GB and a third more time.
hier_block -module "irc_tile"
