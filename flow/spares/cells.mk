# Spare-cell groups of both levels (doc/floorplan.rst, Spare cells; flow/spares/insert.tcl)

# A register group, in the band, the south strip and the partition: two scan registers on the clock tree and in
# the chains (one on the reset tree, one with RESET_B tied high), the gates that release 1.2's change was made
# of, a data buffer, a clock buffer, a hold delay cell and an antenna diode. The tie cells are added by the script.
export SPARE_REGISTER_CELLS = sg13g2_sdfrbpq_1:reset sg13g2_sdfrbpq_1:noreset \
	sg13g2_xor2_1 sg13g2_xor2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
	sg13g2_and2_1 sg13g2_or2_1 sg13g2_mux2_1 sg13g2_inv_1 sg13g2_inv_1 \
	sg13g2_buf_2 sg13g2_buf_8 sg13g2_dlygate4sd3_1 sg13g2_antennanp

# A logic group, in the top's channels, which hold repeaters and no registers
export SPARE_LOGIC_CELLS = sg13g2_xor2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1 \
	sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_8 sg13g2_dlygate4sd3_1 sg13g2_antennanp

# Grid: a fix may spend 1 ns of the 8 ns cycle on wire at the slow corner, 0.5 ns on each leg to and from a
# group, in which the weakest spare gate (NOR2, drive 1) drives 300 um (scripts/spare_reach.py). Each region's
# grid is the one with the fewest cells whose every point lies within 280 um of the cell's centre, which leaves
# 20 um for a group placed off the centre by the free rows; every register must lie within 300 um of a spare
# register (scripts/check_spares.py). A grid cell gets a group when free rows cover 15% of it. A tie cell takes
# seven loads, so that each has room for one more.
export SPARE_REACH = 300
export SPARE_GRID_REACH = 280
export SPARE_MIN_ROWS = 0.15
export SPARE_TIE_LOADS = 7
