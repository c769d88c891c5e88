# ------------------------------------------------------------------
# board.sdc   Board drivers in the functional and BIST modes
# ------------------------------------------------------------------

# In scan shift the tester drives the pins and no driver is set
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
