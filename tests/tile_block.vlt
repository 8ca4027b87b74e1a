`verilator_config

// the tile is built once for its eight places
hier_block -module "dfe_tile"
