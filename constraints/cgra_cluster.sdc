# cgra_cluster, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
set period 1176
create_clock -name clk -period $period [get_ports clk]
set setup_uncertainty 35
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM view is typical only, so it gets 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Test mode
# Sign-off holds scan off in this mode. The flow leaves scan_en and test_mode
# free, so that shift paths are timed and get hold repair at this period.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Hold at the SRAM inputs read up to 9 ps worse after extraction than at
  # global route, where the last repair runs. The flow keeps 10 ps more there.
  # A pin with an uncertainty of its own takes neither value from its clock,
  # so the pins get the clock's setup uncertainty as well.
  set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
  set_clock_uncertainty -hold 18 $sram_clocks
  set_clock_uncertainty -setup $setup_uncertainty $sram_clocks
}

# Port environment
set functional_inputs [get_ports {rst_n hdr_in_valid hdr_in_data* hdr_in_desc* hdr_out_ready cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set functional_outputs [get_ports {hdr_in_credit hdr_out_valid hdr_out_data* hdr_out_meta* cfg_rdata* cfg_rvalid}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Functional port budgets, flop to flop across the boundary
#
# Setup, against the mean clock arrival at the registers (ps at SS):
#   tile launch flop clock to QN, loaded           70
#   tile wire and one buffer to the pin, 30 um     40
#   skew of either side's port flops to its mean   2 x 30
#   margin                                         130
#   outside budget                                 300
# The inside then has 1176 - 300 - 35 = 841 ps, about 70% of the cycle.
# Outputs mirror this: tile wire 40, tile setup 30, skew 60 and margin 170.
#
# Hold, at FF, where a clock to QN is about 25 ps and a flop holds for up to
# 5 ps: each side keeps 25 ps for the skew between the trees, and the cluster
# pads for both, once for all four copies. An input may change right at the
# mean edge, so the cluster's own path keeps 25 ps past its hold
# (-min -25). An output must not change until 25 ps after the edge plus the
# tile flop's hold (-min -30). The tile's clock to QN is left as its own
# margin.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300 $functional_inputs
set_input_delay {*}$outside -min -25 $functional_inputs
set_output_delay {*}$outside -max 300 $functional_outputs
set_output_delay {*}$outside -min -30 $functional_outputs

# Test port budgets
# Scan and test pins cross the tile unregistered. Here they only need to
# close at the functional period, for the flow, so they get half the cycle.
set_input_delay {*}$outside -max 588 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 588 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
