// a new random start of the module that the simulator runs in two states
`define draw_new_state $poppy_redraw
