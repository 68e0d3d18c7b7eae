`verilator_config

// Verilate the tile once for its sixteen instances in the top
hier_block -module "sic_tile"
