# ==============================================================================
# axi_clk.sdc           AXI clock at the output of its clock gate
# ==============================================================================

# The AXI clock gate is the one ICG of the spine's clock and reset unit.
set axi_clock_gate [get_cells -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
if { [llength $axi_clock_gate] != 1 } {
  error "axi_clk: expected one clock gate named *u_axi_clock_gate*, found [llength $axi_clock_gate]"
}
set axi_clock_pin   [get_pins -of_objects $axi_clock_gate -filter "direction == output"]

# Generated clock on the gate's output pin
if { $axi_divided } {
  # In func the gate opens on every other core edge: axi_clk rises with a core
  # rising edge, falls with the next core falling edge and rises again two
  # core periods later.
  create_generated_clock -name axi_clk -source [get_ports clk] -edges { 1 2 5 } $axi_clock_pin
} else {
  # In shift the test enable holds the gate open, so axi_clk follows every
  # core edge.
  create_generated_clock -name axi_clk -source [get_ports clk] -edges { 1 2 3 } $axi_clock_pin
}
