# cgra_tile, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
set clk_period 1176
set apb_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set setup_uncertainty 35
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM views are typical only, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]

# Test mode
# Sign-off holds scan and test off in this mode. The flow leaves scan_en
# free, so that shift paths are timed and get hold repair at this period.
# test_mode puts the reset synchronizers in bypass for shift. The flow holds
# it at 0 through placement, where with it free the timing-driven global
# placement of this tile diverged (GPL-0305), and frees it once the tree is
# built, so that the repairs after the tree buffer its net and time the path
# from rst_n through the bypass, which the shift mode of sign-off checks.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set scan_in_flow_margin 0
} else {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_case_analysis [get_ports test_mode]
  } else {
    set_case_analysis 0 [get_ports test_mode]
  }
  # scan_en and test_mode are timed against clk here, and their paths into
  # the APB domain have no common edge with apb_clk at these periods. The
  # shift mode times scan_en's, and test_mode is static in every mode.
  set_false_path -from [get_ports {scan_en test_mode}] -to [all_registers -clock apb_clk]
  # Setup from scan_en counts only in shift mode, at 10 ns, where the shift
  # SDC times it. At the clk period the enable's tree inside each cluster
  # alone takes about 525 ps of the cycle, and repair would chase about
  # 470 ps that no mode has. Hold stays timed here for repair. The scan_in
  # ports stay timed for setup, since the functional mode of sign-off times
  # them into the clusters' scan inputs at this period.
  set_false_path -setup -from [get_ports scan_en]
  # Flat timing read the paths from the scan_in ports into the clusters' scan
  # inputs up to 50 ps worse than the tile's timing on the clusters' views
  # (run signoff_pass2): the wire into a cluster reached 280 ps of slew at its
  # pin, where the cluster's first cell inside is slower than its view, which
  # was written with an ideal driver. The flow times those ports 50 ps
  # tighter, so that repair shortens those wires.
  set scan_in_flow_margin 50
  # Hold at the SRAM inputs read up to 9 ps worse after extraction than at
  # global route in the cluster, where the last repair runs. The flow keeps
  # 10 ps more there, as the cluster's does.
  set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  set_clock_uncertainty -hold 18 $sram_clocks
  set_clock_uncertainty -setup $setup_uncertainty $sram_clocks
  # Hold on the paths out of the clusters read up to 17.5 ps worse in flat
  # timing than in the tile's timing on the clusters' views, where the flow
  # repairs it (run tile_n8_balance). The flow keeps 20 ps more hold at the
  # tile registers that take a cluster output, the port registers named
  # *_pin in dispatch, egress and the configuration bus.
  # A pin with an uncertainty of its own takes neither value from its clock,
  # so these pins and the SRAM clock pins get the clock's setup uncertainty
  # as well.
  set cluster_output_clocks [get_pins -of_objects [get_cells -hierarchical *_pin*] -filter "name == CLK"]
  set_clock_uncertainty -hold 28 $cluster_output_clocks
  set_clock_uncertainty -setup $setup_uncertainty $cluster_output_clocks
}

# Port environment
set stream_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Chains 0 to 5 and the clusters' chains shift on clk, chain 6 on apb_clk.
set apb_chain 6
set core_scan_inputs {}
set core_scan_outputs {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne "scan_in\[$apb_chain\]"} { lappend core_scan_inputs $port }
}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne "scan_out\[$apb_chain\]"} { lappend core_scan_outputs $port }
}
set core_test_inputs [concat [get_ports {rst_n scan_en test_mode}] $core_scan_inputs]
set apb_test_inputs [get_ports [list apb_rst_n "scan_in\[$apb_chain\]"]]
set apb_test_outputs [get_ports "scan_out\[$apb_chain\]"]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, against the mean clock arrival at the registers
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# streams
set_input_delay {*}$core_outside -max 530 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 470 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# APB
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# resets, scan and test: half the period of their clock
set_input_delay {*}$core_outside -max [expr {$clk_period / 2}] [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {$clk_period / 2 + $scan_in_flow_margin}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max [expr {$clk_period / 2}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max [expr {$apb_period / 2}] $apb_test_inputs
set_input_delay {*}$apb_outside -min 0 $apb_test_inputs
set_output_delay {*}$apb_outside -max [expr {$apb_period / 2}] $apb_test_outputs
set_output_delay {*}$apb_outside -min 0 $apb_test_outputs

# Asynchronous reset inputs
# Each reset asserts asynchronously into the clear pins of its synchronizer,
# whose two flops absorb a release that lands near the edge. We bound the
# path from the pin and drop the removal check, which has no meaning for an
# asynchronous release. The bound counts from the ideal edge, but the port's
# input delay counts from the mean register arrival, which the tile's tree
# puts about 800 ps after the edge to match the clusters' insertion delay.
# The core bound is therefore two periods, which still leaves the wire about
# half a period. At apb_clk one period leaves far more.
set core_reset_pins [get_pins -hierarchical u_core_reset_sync*/RESETN]
set apb_reset_pins [get_pins -hierarchical u_apb_reset_sync*/RESETN]
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_pins
set_false_path -hold -from [get_ports rst_n] -to $core_reset_pins
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n] -to $apb_reset_pins
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_pins

# Crossings between clk and apb_clk
# The APB request and the core acknowledge each enter a two-flop synchronizer,
# and the address, data and read data are held stable while the request or
# the acknowledge is high, so they are taken at least two cycles after they
# settle. The core running flag crosses to apb_clk the same way. We bound
# every register path between the clocks to one clk period from launch to
# capture, which keeps the held data ahead of its strobe on either side, and
# drop the hold checks, since the receiving flops never sample the data as it
# changes. These are the only such paths, and the crossing check holds each to
# its synchronizer or held-data structure.
set apb_registers [all_registers -clock apb_clk -edge_triggered]
set core_registers [all_registers -clock clk -edge_triggered]
set_max_delay $clk_period -ignore_clock_latency -from $apb_registers -to $core_registers
set_false_path -hold -from $apb_registers -to $core_registers
set_max_delay $clk_period -ignore_clock_latency -from $core_registers -to $apb_registers
set_false_path -hold -from $core_registers -to $apb_registers
