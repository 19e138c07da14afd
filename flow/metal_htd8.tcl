# Flagged bit of the score beat, htd8

# The same logic as at htd (flow/metal_htd.tcl). The pair flags lie about
# 900 um north of the head and second-beat registers of bit 63, which stand
# at the score port, so the active-low bit is formed beside the flags and
# the matched term (groups g078, g077 and g091), driven south by a spare
# buffer, and taken in by the registers' load logic in group g073. The
# head's load term is net4930 (low where the beat is loaded) and the second
# beat's hold select is net11579 (high to hold).
set metal_change {
    spare_g078_nor2_0 A u_score.pair_flags[0]
    spare_g078_nor2_0 B u_score.pair_flags[1]
    spare_g078_nor2_0 Y u_score.flagged_none01
    spare_g078_nor2_1 A u_score.pair_flags[2]
    spare_g078_nor2_1 B u_score.pair_flags[3]
    spare_g078_nor2_1 Y u_score.flagged_none23
    spare_g077_nor2_0 A u_score.pair_flags[4]
    spare_g077_nor2_0 B u_score.pair_flags[5]
    spare_g077_nor2_0 Y u_score.flagged_none45
    spare_g077_nor2_1 A u_score.pair_flags[6]
    spare_g077_nor2_1 B u_score.pair_flags[7]
    spare_g077_nor2_1 Y u_score.flagged_none67
    spare_g078_nand2_0 A u_score.flagged_none01
    spare_g078_nand2_0 B u_score.flagged_none23
    spare_g078_nand2_0 Y u_score.flagged_any0123
    spare_g077_nand2_0 A u_score.flagged_none45
    spare_g077_nand2_0 B u_score.flagged_none67
    spare_g077_nand2_0 Y u_score.flagged_any4567
    spare_g091_o21ai_0 A1 u_score.flagged_any0123
    spare_g091_o21ai_0 A2 u_score.flagged_any4567
    spare_g091_o21ai_0 B1 u_score._0840_
    spare_g091_o21ai_0 Y u_score.flagged_n
    spare_g091_buf2_0 A u_score.flagged_n
    spare_g091_buf2_0 X u_score.flagged_n_port
    spare_g073_o21ai_0 A1 u_score.flagged_n_port
    spare_g073_o21ai_0 A2 net4930
    spare_g073_o21ai_0 B1 u_score._0118_
    spare_g073_o21ai_0 Y u_score.flagged_head_next
    spare_g073_inv_0 A u_score.flagged_n_port
    spare_g073_inv_0 Y u_score.flagged
    spare_g073_mux2_0 A0 u_score.flagged
    spare_g073_mux2_0 A1 u_score.spare_data[63]
    spare_g073_mux2_0 S net11579
    spare_g073_mux2_0 X u_score.flagged_spare_next
    u_score.scr_data[63]$_DFFE_PP0P_ D u_score.flagged_head_next
    u_score.spare_data[63]$_DFFE_PP_ D u_score.flagged_spare_next
}
