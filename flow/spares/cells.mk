# Spare-cell groups of both levels (doc/floorplan.rst, Spare cells; flow/spares/insert.tcl)

# A register group, where registers stand: two scan registers on the clock tree and in
# the chains (one on the reset tree, one with RESET_B tied high), the gates that release 1.2's change was made
# of, a data buffer, a clock buffer, a hold delay cell and an antenna diode. The tie cells are added by the script.
export SPARE_REGISTER_CELLS = sg13g2_sdfrbpq_1:reset sg13g2_sdfrbpq_1:noreset \
	sg13g2_xor2_1 sg13g2_xor2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
	sg13g2_and2_1 sg13g2_or2_1 sg13g2_mux2_1 sg13g2_inv_1 sg13g2_inv_1 \
	sg13g2_buf_2 sg13g2_buf_8 sg13g2_dlygate4sd3_1 sg13g2_antennanp

# A logic group, where no register stands
export SPARE_LOGIC_CELLS = sg13g2_xor2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 \
	sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_8 sg13g2_dlygate4sd3_1 sg13g2_antennanp

# Grid: a fix may take 1.5 ns from a path at the slow corner, which 91% of the partition's and 98% of the top's
# register inputs had to spare in the first trial: about 0.2 ns in the spare gate and 0.65 ns of wire on each leg
# to and from the group. At sign-off's slow capacitance, with the slew held to 0.9 ns, the weakest spare gate
# (XOR2, drive 1) drives 336 um of wire, 280 um between pins at a detour of 1.2 (scripts/spare_reach.py). Each
# region's grid is the one with the fewest cells whose every point lies within 260 um of the cell's centre, which
# leaves 20 um for a group placed off the centre by the free rows; every register must lie within 280 um of a
# spare register (scripts/check_spares.py). A grid cell gets a group when free rows cover 15% of it. A tie cell
# takes seven loads, so that each has room for one more.
export SPARE_REACH = 280
export SPARE_GRID_REACH = 260
export SPARE_MIN_ROWS = 0.15
export SPARE_TIE_LOADS = 7
