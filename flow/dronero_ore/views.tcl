# Dronero-ORE hand-off view settings, in ps and fF

# arcs held to flat timing
# Each is a clock, a direction and a port. An output is held on its latest
# and earliest arrival, an input on its setup and hold.
set views_arcs {
  {clk_core output eg_data[0]}
  {clk_core output ev_ready}
  {clk_ctrl output axi_rdata[0]}
  {clk_core input ev_valid}
  {clk_core input eg_ready}
  {clk_ctrl input axi_wdata[0]}
}

# The output load is the port environment's 5 fF, which the model only sees
# through its load table.
set views_output_load 5
set views_tolerance 2.0
