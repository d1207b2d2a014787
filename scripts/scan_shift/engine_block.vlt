// Engine netlist built as a block of its own

`verilator_config

hier_block -module "lre_engine"
