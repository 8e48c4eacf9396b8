# helicon-bf drivers, loads and derates

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so their arcs take twice the derate of the cells.
set memories [get_lib_cells {fakeregfile_64x64 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# signoff's procedures for budgets against the mean clock arrival
source /opt/signoff/sdc.tcl

# The flow's last hold repair and the hand-off views name in port_reference_pin the register that
# sign-off's own timer picks on the routed layout, because their extraction puts the registers
# near the mean in another order.
if {[info exists ::port_reference_pin]} {
  proc at_mean_arrival {clock} {
    set_propagated_clock [get_clocks $clock]
    return [list -clock $clock -reference_pin [get_pins $::port_reference_pin]]
  }
}
