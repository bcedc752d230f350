`verilator_config

hier_block -module "sdmx_slice"
hier_block -module "sdmx_lookup"
