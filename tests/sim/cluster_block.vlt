`verilator_config

// The cluster is built once and placed four times, as in the layout.
hier_block -module "cgra_cluster"
