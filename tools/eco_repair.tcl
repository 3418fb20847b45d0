# ----------------------------------------------------------------------------
# eco_repair.tcl  Router options of the functional ECO's repair
# ----------------------------------------------------------------------------

# The release's cells keep their places, and these options keep the
# router's own moves off them as well: no cell moves, no changes of the
# clock tree in the finish of setup repair, no removed, cloned or
# remapped logic and no swapped pins.
set ::eco_repair_options {-skip_cell_moves -skip_last_gasp -skip_buffer_removal \
                          -skip_gate_cloning -skip_pin_swap -skip_remap}

# The first setup pass changes a few cells at a time, which sizes the
# ECO's gates without buffers.
set ::eco_sizing_options {-few_cells}
